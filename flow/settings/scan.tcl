# Scan settings

set scan_chains 16
set reset_synchronizer u_reset_sync
set scan_buffer BUFx2_ASAP7_75t_R
# Width of the tiles in which the stitch keeps the flops of one clock net together (um)
set scan_tile_width 10.0
