# Power grid settings

set rail_width 0.018
set strap_pitch 5.4
set macro_strap_pitch 2.16
# Planned M7 pitch, half the first 10.6 um for the macro drop; the grid fits it to the core width
set mesh_pitch 5.3
set mesh_m7_width 0.544

# Upper mesh on M8 and M9, pitch between straps of one net
set top_mesh_width 2.0
set top_mesh_pitch 6.4

# Bump array over the block, centred on the core, VDD and VSS in a checkerboard
set bump_pitch_x 43.2
set bump_pitch_y 41.6
set bump_columns 4
set bump_rows 5
set bump_pad 16.0
