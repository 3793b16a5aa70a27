# Power grid settings

set rail_width 0.018
set strap_pitch 5.4
set macro_strap_pitch 2.16
set mesh_pitch 10.8
set mesh_m7_width 0.544
set mesh_top_width 1.6
set top_mesh_pitch 21.6
