# Clock tree settings

set clock_port clk
set clock_skew_limit 20
set clock_mode_constraints constraints/func.sdc

# Clock gates over 64 registers become one gate for each group of at most 48
set clock_gate_pattern ICG*
set clock_gate_split_above 64
set clock_gate_group_size 48

# Macro branch: a trunk buffer ahead of the register tree sets the macro lead
set trunk_cell BUFx8_ASAP7_75t_R
set macro_driver_cells {BUFx8_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set macro_leaf_cell BUFx12f_ASAP7_75t_R
set macro_delay_cell BUFx12f_ASAP7_75t_R
set macro_driver_offset 3.0
set macro_leaf_gap 1.3
set macro_clock_pins {rclk wclk}

# Lead of the macro clock pins over the mean register arrival at ff, in ps
set macro_lead_min 60

# Hold repair, with the delay cells that placement bars
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 5
set setup_margin 0
