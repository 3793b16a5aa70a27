First routed layout
===================

Commit b93bec4 carried the placed design of ``003_placement.rst`` through the
clock tree, global and detailed routing, the final repair on extracted wires,
fill and the GDS merge (``make gds`` at eight threads, about 2.5 minutes after
placement).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Notes
   * - clock tree
     - +14.1
     - +5.0
     - SDC read again with the tree built
   * - global route, before repair
     - -12.4 (TNS -99.7)
     - -7.3 (TNS -92.4)
     - overflow of 9,269 tracks on the first routes
   * - global route, after repair
     - +12.0
     - +7.6
     - overflow of 37 tracks on 36 gcell edges, none short of tracks
   * - final, extracted wires
     - +21.9
     - +5.6
     - 0 router violations, 0 antenna violations

The tightest global-route spot is 106% at the core centre, where the clock
root, the trunk buffer and the macro clock drivers sit.

The router first stopped with 1,664 macro pins that it could not reach. The
core height is a whole number of 270 nm rows, so the M4 pins of the north
macro row, flush with the core edge, miss the 48 nm M4 track grid by 8 nm.
The global route stage now starts the M4 tracks again below the north row, in
step with its pins, and leaves the edge pins on the original grid. The same
result could come from the floorplan, by moving the north row down 8 nm, which
the floorplan check would then have to allow.

Clock tree. The 32 macro clock pins are taken off the clock before the tree is
built and hung on their own branch from the core centre, one driver per
quarter and one buffer beside each macro. The clock report gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register arrival (ps)
     - Lead over the latest macro pin (ps)
     - Port registers against the mean (ps)
   * - SS
     - 406.0
     - 159.7
     - -6.9 to +14.3
   * - FF
     - 215.5
     - 81.8
     - -7.7 to +8.6

The lead at FF is above the 60 ps of design review R15. At SS it is about
160 ps, more than the plan's 110 ps, and the read and write stages of the
macros still meet setup. The tree is deep (406 ps of insertion at SS) and hold
repair added 5,945 buffers, 3,314 of them on scan inputs.

The sign-off command's slack, electrical, clocks, routing, placement, macros
and grid checks (run ``build/signoff/layout_only``) passed on this layout:
setup +31.0 ps at SS, hold +6.4 ps at FF, clock skew 26.2 ps, port skew
14.8 ps, clock pin slew 32.9 ps at TT, 0 router violations, 705,651 um of
signal wire, 97,511 cells and 66.7% utilization. Antennas are not judged on
ASAP7, which has no antenna rules. DRC, LVS, power and IR drop were not part of
that run.
