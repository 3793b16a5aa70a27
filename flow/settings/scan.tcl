# Scan settings

set scan_chains 16
set reset_synchronizer u_reset_sync
set scan_buffer BUFx2_ASAP7_75t_R
# Width of the tiles in which the stitch keeps the flops of one clock net together (um)
set scan_tile_width 10.0

# Stitch the chains anew by leaf clock net after the clock tree
# (flow/scan_restitch.tcl). Off: the netlist that it leaves is not equivalent
# to the RTL (230 registers' next states differ, found by the equivalence
# check of the database written just after it), and the cause is not found.
set scan_restitch 0
