Trial placement
===============

The first full-size placement ran on the working RTL before commit 0ab673c,
with the floorplan, power grid, scan swap and stitch of commit d5ba552. It
reached -18.0 ps of setup slack at SS with a TNS of -43.7 ps over seven
endpoints, inside the -45 ps aim for placement but with no margin.

.. code-block:: text

   Startpoint: u_checker.g_half[0].e1_exec[18]
   Endpoint:   u_exec.u_mul_array.g_unit[6].u_mul.partial_sum[16]
   slack (VIOLATED)  -18.0

About 330 ps of the path decoded the format and pass bits through ten levels
with fan-out up to 18, and the operand select and five full adders of the
compression tree took the remaining 500 ps. A second path ran from one
operand register over a long, heavily loaded wire (150 ps slew) into the same
select.

Fix. The execute section was given its own copies of the E1 and E3 control in
each lane and multiplier group, so that the pass and format decode no longer
fans out from one register per half (commit 0ab673c). The next placement is
recorded in ``003_placement.rst``.

The reset-gated outputs (``bnd_ready``, ``ld_ready``, ``st_valid``) were met
with 62 ps to spare in this run but missed by 8.6 ps in an earlier one. They
share the second synchronizer stage with the whole synchronous reset tree, and
remain a watch item for the clock tree stage.
