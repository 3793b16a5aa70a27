# Scan settings

set scan_chains 16
set reset_synchronizer u_reset_sync
set scan_buffer BUFx2_ASAP7_75t_R
