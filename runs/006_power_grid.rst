Power grid and bump feed
========================

The first whole sign-off run (``005_first_signoff.rst``) measured a static
drop of 53.9% on VDD and 41.4% on VSS, against the specification's 3%. Each
rail was fed at two single M9 points over 1.6 um M8 and M9 straps at 21.6 um.
At 146 mW (about 0.21 A a rail, 5.5 W/mm2 over the core) the current of each
point crowded into one via stack, with 0.121 A in the worst resistor, and even
the best M1 node sat at 0.497 V.

The limit of 21 mV leaves about 0.1 ohm between the bumps and the cells. At
the sign-off resistance of 0.4 ohm a square on M7 to M9, the old straps gave
each net 5.4 ohm a square on M8 and on M9. Straps of 2.0 um (the widest M8
allows) at 6.4 um, with VDD and VSS interleaved, give 1.3 ohm a square. The
feed became a micro-bump array centred on the core, 43.2 um across by 41.6 um
up, with 16 um pads in a VDD and VSS checkerboard, each pad a source at every
crossing of its net's M8 and M9 straps that lies wholly under it (48 points
for VDD and 52 for VSS, written by ``make power-feed``).

The layout was rebuilt with the new grid under a separate build folder, and
the sign-off command's power and drop checks ran on it (run
``build/signoff/ir_try1``):

.. list-table::
   :header-rows: 1

   * - Grid and feed
     - Power (mW)
     - VDD drop
     - VSS drop
     - Worst spot
   * - 1.6 um at 21.6 um, two points a rail (commit 672d713)
     - 146.0
     - 53.9% (377 mV)
     - 41.4% (289 mV)
     - ``u_bank0.u_col0.u_ram``
   * - 2.0 um at 6.4 um, M7 at 10.8 um, bump array (commit 22340b6)
     - 146.5
     - 3.74% (26.2 mV)
     - 2.67% (18.7 mV)
     - ``u_bank3.u_col3.u_ram`` at (144.0, 170.6)

The layout with the new grid kept setup at +38.2 ps (SS) and hold at +5.3 ps
(FF) in the flow's own final timing, with no router violation.

VDD still missed at the two east-column macros, 36 to 47 um from the nearest
VDD pad. The last VDD strap on M7, at a pitch of 10.8 um, lay at x = 138.2 um,
west of the north-east and south-east macros (x = 139.8 to 148.2 um), so
their VDD current reached them along the M6 straps. At a pitch of 10.6 um the
M7 pattern fits the core width with a strap of each net over the macros at
both ends of each row. The layout was rebuilt once more with that pitch, and
the power and drop checks ran again (run ``build/signoff/ir_try2``):

.. list-table::
   :header-rows: 1

   * - Grid and feed
     - Power (mW)
     - VDD drop
     - VSS drop
     - Worst spot
   * - as above, M7 at 10.6 um
     - 146.3
     - 2.84% (19.9 mV)
     - 2.59% (18.1 mV)
     - ``u_bank2.u_col1.u_ram`` at (42.8, 170.6)

Both rails now meet the specification's 3%. That layout kept setup at
+27.0 ps (SS) and hold at +7.1 ps (FF) in the flow's final timing, with no
router violation. The sign-off command's placement, grid, electrical, slack
and routing checks passed on the layout of the first trial (run
``build/signoff/pdn_layout``: setup +44.7 ps, hold +5.3 ps). No whole
sign-off run has been made on the final grid yet. The block is analysed alone,
so bumps just outside it feed nothing here, which makes the edges
pessimistic.
