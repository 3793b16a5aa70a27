# Placement settings

set place_density 0.70
set port_buffer BUFx4_ASAP7_75t_R
