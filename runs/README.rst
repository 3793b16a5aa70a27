Runs
====

Each row is a run that decided something. Slacks are at SS in mode ``func``,
with scan flops, clock gates, 5% derates and the specification's uncertainty,
and with ideal clocks before the clock tree. The record of each run is in the
file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis, 16 and 32 multipliers
     - 9d735a9
     - synthesis
     - -3 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,387 at 16
     - ``001_first_synthesis.rst``
   * - trial placement
     - working tree before 0ab673c
     - placement
     - -18.0
     - -43.7
     - not run
     - not run
     - not run
     - not recorded
     - ``002_trial_placement.rst``
   * - placement
     - 9d735a9
     - placement
     - +6.6
     - 0
     - not run
     - not run
     - not run
     - 17,099
     - ``003_placement.rst``
   * - first routed layout
     - b93bec4
     - GDS
     - +31.0 (sign-off, SS)
     - 0
     - +6.4 (sign-off, FF)
     - 37 tracks at global route
     - 0
     - 13,910
     - ``004_routed.rst``
   * - first whole sign-off
     - 672d713
     - sign-off
     - +31.0 (SS)
     - 0
     - +6.4 (FF)
     - as above
     - 0
     - 13,910
     - ``005_first_signoff.rst``
   * - power grid and bump feed
     - 22340b6
     - GDS, power and drop
     - +38.2 (flow, SS)
     - 0
     - +5.3 (flow, FF)
     - not recorded
     - 0
     - not recorded
     - ``006_power_grid.rst``
   * - M7 power pitch 10.6 um
     - 51ecb88
     - GDS, power and drop
     - +27.0 (flow, SS)
     - 0
     - +7.1 (flow, FF)
     - not recorded
     - 0
     - not recorded
     - ``006_power_grid.rst``
   * - whole sign-off on the final grid, block views
     - a46f7ff
     - sign-off, SIGNOFF PASS
     - +34.6 (sign-off, SS)
     - 0
     - +6.4 (sign-off, FF)
     - 71 tracks at global route
     - 0
     - 13,951
     - ``007_final_signoff.rst``
   * - seven load buffer entries, wider outline, M7 at 10.6 um
     - 5545cad
     - sign-off, drop failed
     - +49.6 (sign-off, SS)
     - 0
     - +5.8 (sign-off, FF)
     - 72 tracks at global route
     - 0
     - 15,844
     - ``008_review_cases.rst``
   * - M7 pitch fitted to the core, 10.7 um
     - 25637b7
     - power and drop
     - +34.7 (flow, SS)
     - 0
     - +8.0 (flow, FF)
     - 52 tracks at global route
     - 0
     - not recorded
     - ``008_review_cases.rst``
   * - M7 at 5.3 um, whole sign-off
     - 56722e9
     - sign-off, SIGNOFF PASS
     - +19.8 (sign-off, SS)
     - 0
     - +6.0 (sign-off, FF)
     - 29 tracks at global route
     - 0
     - 15,818
     - ``008_review_cases.rst``
   * - scan order by clock net within 10 um tiles, whole sign-off
     - 416a4a9
     - sign-off, SIGNOFF PASS
     - +53.1 (sign-off, SS)
     - 0
     - +6.7 (sign-off, FF)
     - 20 tracks at global route
     - 0
     - 15,513
     - ``009_scan_order.rst``
   * - setup repair bounded to failing paths
     - 6a4867f
     - power and timing checks
     - +14.6 (sign-off, SS)
     - 0
     - +6.2 (sign-off, FF)
     - not recorded
     - 0
     - not recorded
     - ``010_closure.rst``
   * - large clock gates split, whole sign-off
     - e1e694c
     - sign-off, SIGNOFF PASS
     - +14.5 (sign-off, SS)
     - 0
     - +7.0 (sign-off, FF)
     - 26 tracks at global route
     - 0
     - 15,535
     - ``010_closure.rst``
   * - release 1.0, ``make signoff`` on a clean clone and the release bars
     - e1645a2
     - sign-off, SIGNOFF PASS
     - +14.5 (sign-off, SS)
     - 0
     - +7.0 (sign-off, FF)
     - 26 tracks at global route
     - 0
     - 15,535
     - ``011_release.rst``
   * - release 1.0.1, views derated to flat timing, same-byte GDS, CI in lanes, DRC draws
     - b9864d6
     - sign-off, SIGNOFF PASS
     - +14.5 (sign-off, SS)
     - 0
     - +7.0 (sign-off, FF)
     - 26 tracks at global route
     - 0 in 268 windows
     - 15,535
     - ``012_release_1_0_1.rst``
   * - gated macro clocks, macro branch of its own, SLVT register tree, hold on extracted wires
     - 7d5a0ca
     - routed; sign-off slack and power only
     - +21.3 (sign-off, SS)
     - 0
     - +0.7 (sign-off, FF)
     - not recorded
     - not run
     - not recorded
     - ``013_power_recovery.rst``
   * - pair hold register reload, hold margin 1 ps, sign-off record renewed
     - bc8754a
     - routed; sign-off slack, power, placement, routing and size
     - +24.7 (sign-off, SS)
     - 0
     - +6.5 (sign-off, FF)
     - not recorded
     - not run
     - 15,267
     - ``014_release_1_1.rst``
   * - release 1.1, reset assertion timed through the clear arcs, ``make signoff`` on a clean clone
     - b808c3a
     - sign-off, SIGNOFF PASS
     - +25.2 (sign-off, SS)
     - 0
     - +7.2 (sign-off, FF)
     - 26 tracks at global route
     - 0 in 266 windows
     - 15,296
     - ``014_release_1_1.rst``
