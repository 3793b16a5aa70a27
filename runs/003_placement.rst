Placement at full size
======================

Commit 9d735a9, ``make place`` at eight threads, 84,185 cells from synthesis
at ``MUL_LANES`` = 16.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 146.016 x 182.520 um (aspect 1.25)
   * - utilization at the floorplan
     - 61.8% (cells with scan and macros over the core)
   * - utilization after placement
     - 64%
   * - channel width
     - 19.784 um (W/4 - 16.72)
   * - scan chains
     - 16 chains of 868 flops, 13,893 flops and 179 clock gates on scan_en
   * - worst setup slack, SS
     - +6.6 ps
   * - total negative slack
     - 0 ps
   * - SLVT share after synthesis
     - 15.7%

The worst paths are the first multiplier stage, from the E1 control copy to
the partial-product compression, and one lane's E1 sign path:

.. code-block:: text

   u_exec.u_mul_array.g_unit[10].u_mul.partial_sum[8]/D   required 847.11  actual 840.46  slack 6.65
   u_exec.u_mul_array.g_unit[8].u_mul.partial_sum[6]/D    required 839.57  actual 832.15  slack 7.42
   u_exec.g_lane[1].u_lane.sign_e2[0]/D                   required 841.64  actual 833.59  slack 8.05

The placement target (setup slack no worse than -45 ps with scan, clock
gates, OCV and uncertainty) is met. Clocks are still ideal here, so the macro
clock lead, hold and the FF corner are not yet judged. The early sign-off run
(``signoff run --early`` on the placed DEF) passed its lock, placement,
exceptions, constrained and sdc checks.
