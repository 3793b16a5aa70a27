Release 1.0.1
=============

Release 1.0.1 is commit b9864d6 (tag ``v1.0.1``). Its layout is that of
release 1.0: the flow rebuilt the same DEF (sha256 c76a0907e516...) from the
committed files, and the RTL, the constraints and the layout scripts up to
the DEF are unchanged. It changes the block views, the GDS merge, CI and the
records. Machine: 15 cores and 47 GB, eight threads for every run unless a
row says otherwise.

Block views
-----------

The Liberty views of release 1.0 read better than flat timing at the
outputs. On the layout of release 1.0 the flow found three causes:

- the model writer takes the derates off for the clock-to-output arcs and the
  clock tree paths: each raw clock-to-output arc equalled the underated
  arrival at the view's own conditions, and each setup and hold arc the
  derated margin, to 0.01 ps;
- the views were timed on the flow's own extraction, which gave flat timing
  of mode ``func`` at SS +8.3 ps of worst register-to-register slack against
  +14.0 ps on the sign-off extraction, and port groups up to 18 ps apart;
- a top level sees a lumped pin capacitance where flat timing sees the
  block's wires, which moved the clock at the block's registers by about
  4 ps against flat timing.

The views are now timed on an extraction made as the sign-off run makes it
(``flow/extract_views.tcl``, whose flat tables equalled the sign-off
extraction's in every group to 0.1 ps). Each arc is set by
``flow/derate_view.py`` so that a top level at the ports' specified boundary
gives flat timing's derated slack, with the common clock credit against the
register from which the budgets count, and what the arc adds for another
slew or load is derated on the clock-to-output arcs. The first line of each
view names that register.

``make abstract-correlation`` now fails on a group that reads more than
1 ps better or more than 10 ps worse than flat timing. On the flat tables of
the sign-off extraction of this layout:

.. list-table:: Views minus flat timing, worst slack by port group (ps; positive where the views read better)
   :header-rows: 1

   * - Group
     - Setup at SS, views of 1.0
     - Setup at SS, views of 1.0.1
     - Hold at FF, views of 1.0
     - Hold at FF, views of 1.0.1
   * - north inputs
     - +6.2
     - +0.0
     - -3.3
     - +0.1
   * - west inputs
     - +6.1
     - +0.0
     - -3.4
     - +0.0
   * - north outputs
     - +5.2
     - +0.0
     - +0.9
     - +0.0
   * - east outputs
     - +12.8
     - +0.0
     - +7.5
     - +0.1
   * - west output
     - +0.2
     - +0.0
     - -0.7
     - +0.1
   * - south
     - +6.0
     - +0.0
     - -1.6
     - +0.0

The column of release 1.0 is ``make abstract-window-fault`` on the views as
the model writer gives them, which equal the committed views of release 1.0
but for their first line; it failed with six groups outside the window, as
it must. The column of release 1.0.1 is ``make abstract-correlation`` in
``make signoff`` below; every group passed. Both ran on the flat tables of
the sign-off extraction of this layout, with the neighbours clocked like the
register from which those tables count the budgets
(``u_pred0.pred_high[4][2]`` at SS, ``u_queue0.entry[3][36]`` at FF). The
table of release 1.0's record, 8.9 ps better at the east outputs, clocked
the neighbours like another register, which OpenSTA chose afresh on the
netlist; the choice falls among many registers within a fraction of a ps of
the mean, and the common clock credit that a port's register shares with
it runs from none to 35 ps at SS.
The correlation now takes the flat tables' register and stops if a view
names another. The committed views are renewed, and the ``rebuilt`` check
passed 3 of 3 in the sign-off run and in CI.

Reproducible GDS
----------------

The GDS merge writes no time into the GDS's library and structure headers
(commit f752e92). Three builds of the same DEF gave one checksum,
49b3fd23726f3bff...: two merges in the working tree on commit f752e92, the
clean clone of CI on commit ab9d943, and the clean clone of ``make
signoff`` below on commit b9864d6.

CI
--

``.ci/run`` now runs three lanes side by side at eight threads each (the
function checks; the flow and the layout checks, with the routing check as
its own sign-off run; the equivalence and scan shift steps once the layout
is routed), each step with its own log, and a step that its lane cannot
reach counts as failed. The routed layout's ``constrained`` audit is left to
``make signoff`` (4,890 s in one thread in the run below); the early run holds
the same constraints to ``sdc``, ``constrained`` and ``exceptions`` on the
placed layout. The README says which checks run where.

.. list-table:: CI on clean clones, empty home and only ``PATH`` set
   :header-rows: 1

   * - Commit
     - Steps
     - Time
     - Longest steps
   * - dfe9ce4, three lanes
     - 32 passed, 0 failed
     - 51 min
     - layout checks 1,347 s (routing 1,341 s within), review mutants 713 s,
       early run 497 s
   * - ab9d943, routing check apart
     - 33 passed, 0 failed
     - 32 min (1,897 s)
     - routing check 1,027 s, review mutants 859 s, layout checks 755 s,
       early run 483 s, function checks 406 s, equivalence 397 s

Both ran with two DRC draws of the sign-off command beside them at low
priority (``nice -n 10``, four threads each). The one commit after ab9d943,
b9864d6, adds ``scripts/drc_windows.py`` and corrects
``runs/011_release.rst``; CI runs neither.

DRC draws
---------

The sign-off command's DRC deck runs on 64 of the die's 320 windows of
10 um in each run, and ``--seed N`` draws others. On the layout of this
release, ``signoff run signoff/leeward_viu.toml --only drc --seed N -j 4``
(``-j 3`` for seeds 11 to 14) ran for seeds 1 to 14 in the working tree, two
to four at a time, each into its own ``--out``
(``build/signoff/drc_seedN``), beside the runs above; ``make signoff``'s run
``release`` adds the default draw. ``scripts/drc_windows.py`` names each
window by the extent of its clipped shapes and counted them:

.. include:: 012_drc_draws.rst

Every run passed ``drc`` with no marker in a judged rule, and each held the
GDS to the database (``gds/wires``, ``gds/cells``). About 110,000 markers a
draw lie in the 13 rules that stock blocks break too, which the sign-off
command counts apart and does not judge. The 52 windows that no draw took lie
mostly along the top edge of the die and in the two macro rows; the draws
came to them ever more slowly (3 to 6 new windows a draw from seed 8 on), so
they were not chased further. Each seeded run took 24 to 38 minutes.
``scripts/drc_windows.py`` refused a run folder with one window clip taken
away (63 distinct windows against the report's 64).

``make signoff`` on a clean clone
---------------------------------

A clean clone of b9864d6 in a folder beside the locked limits, with an
empty build folder and home, ran ``make signoff`` (``SIGNOFF_THREADS`` = 8)
from 07:00 to 08:41 UTC, 100 minutes, and exited 0, with two to four DRC
draws beside it at low priority. Run ``build/signoff/release`` ended in
SIGNOFF PASS: 30 checks passed, ``lock`` among them (3 of 3), and ``frozen``,
``antenna``, ``levels`` and ``faults`` were not applicable. Its ``record``
check passed 19 of 19, and every figure equals release 1.0's:

.. code-block:: text

   setup_slack_ns       0.014501   (func, SS)
   hold_slack_ns        0.007024   (func, FF)
   port_skew_ns         0.009179   (SS); clock slew 25.6 ps (TT)
   power_mw             153.44     (workload, TT; estimate)
   die_area_um2         30654.2
   cell_area_um2        15535
   wire_length_um       781400
   bench                lanes 32, MACs 16, store latency 5, load latency 1
   constrained          4890 s; drc 2201 s (64 windows); power 1560 s

The scan shift test passed 21 of 21, ``make check-final`` and ``make
clock-report`` gave the figures of release 1.0 (macro lead 127.7 ps at SS
over the latest macro pin, registers' mean arrival 410.9 ps at SS and
222.2 ps at FF), the correlation of the views passed (above), and the
read-back of the hand-off views passed 8 of 8. The manifest names b9864d6
with a clean working tree and run ``release``, confirms that the DEF
(c76a0907...) and the GDS (49b3fd23...) are the ones the run read, and finds
the written SDCs equal to the project's constraints in slack in both modes
at SS and FF. The SPEF of the hand-off is the sign-off run's extraction,
whose header carries the run's date, so its checksum changes with each run
(71eb0a33... here). The port latency table of the run is committed as
``012_port_latency.rst``, as ``scripts/latency_table.py`` wrote it.
