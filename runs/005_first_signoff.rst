First whole sign-off run
========================

The sign-off command ran whole, in modes ``func`` and ``shift`` at every
corner, on the routed layout of ``004_routed.rst`` (commit b93bec4 with the
feed points of commit 672d713), at eight cores in 70 minutes. It recorded its
main figures in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL leeward_viu (not signed off): 23 passed; failed: equiv, rtl, structure, crossings, ir

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
     - Fix
   * - equiv, rtl
     - 16 scan outputs and 13,893 registers differ
     - the scan that only the layout has was not listed
     - an ``[[inserted]]`` entry holding ``scan_en`` at 0
   * - crossings
     - ``rst_n`` into the synchronizer not listed
     - no reset entry
     - a ``[[crossing]]`` of scheme ``reset`` in mode ``func``
   * - structure
     - 14 unread inputs
     - immediate bits 18:12 of both slots are ignored by every operation
     - an ``[[allow]]`` entry with that reason
   * - ir
     - VDD 53.9%, VSS 41.4% (limit 3%)
     - each rail fed at two single M9 points; 146 mW at TT crowds about
       0.12 A into one via stack, and even the best M1 node sits at 0.497 V
     - open, in ``signoff/pending``

After the three configuration fixes, a run of only structure, crossings,
equiv and rtl (``build/signoff/logic_fix``) passed all four. Everything else
passed in the whole run: setup +31.0 ps at SS and hold +6.4 ps at FF in both
modes, clocks, electrical, sdc, constrained, exceptions, routing with no
router violation, DRC (61 of 304 windows; markers only in the rules that stock
blocks break too), LVS of metal and vias to every pin, gate-level simulation of
both netlists from random and all-ones starts, coverage (100% of lines and
branches), mutants (27 of 30 and 19 of 20), power (146 mW on the workload)
and the four goals.

The power figure and the drop rest on the macros taken at 1.2 mW each and on
their typical-only timing view, so they are estimates.
