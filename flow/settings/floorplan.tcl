# Floorplan settings

# Core frozen at RTL freeze, and the netlist utilization that it routes at
set core_width 152.712
set core_height 190.890
set utilization_limit 0.63

# Start the core on a row that is also an M4 track, so that the south macros' pins lie on tracks
set core_margin 2.16
set site_name asap7sc7p5t
set macro_master fakeregfile_64x64
set macro_pattern {u_bank(\d+)\W+u_col(\d+)\W+u_ram$}
set macro_columns 4
set control_strip 20.0

# Keep-outs beside the macros' pin edge and toward the lanes
set macro_halo_x 1.08
set macro_halo_y 1.08

set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
