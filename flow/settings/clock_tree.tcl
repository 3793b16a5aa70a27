# Clock tree settings

set clock_port clk
set clock_skew_limit 20
set clock_mode_constraints constraints/func.sdc

# Clock gates over 64 registers become one gate for each group of at most 48
set clock_gate_pattern ICG*
set clock_gate_split_above 64
set clock_gate_group_size 48

# Register tree options
set clock_tree_options {-buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL}
# Buffers in series after the register tree's root, for the macro lead
set register_trunk_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}

# Macro branch: a root of its own on the clock port's net, a driver for each
# quarter part way out to its gates, and the macro clock gates beside the pins,
# sized for the 25 fF of a macro clock pin
set macro_root_cell BUFx16f_ASAP7_75t_SL
set macro_gate_cell ICGx5_ASAP7_75t_SL
set macro_driver_cells {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set macro_driver_offset 3.0
# Repeaters between the macro root and each half's drivers, south and north,
# each at its share of the way from the root to the half's drivers
set macro_repeater_shares {{} {0.6}}
set macro_repeater_cell BUFx16f_ASAP7_75t_SL
set macro_gate_gap 1.3
set macro_clock_pins {rclk wclk}
# The clock gates' test enable, on a net of its own from the port
set scan_enable_port scan_en
set gate_scan_cell BUFx12f_ASAP7_75t_R

# Lead of the macro clock pins over the mean register arrival at ff, in ps
set macro_lead_min 60

# Hold repair, with the delay cells that placement bars. An empty margin
# leaves hold to the repair on extracted wires: on placement estimates about
# 1,000 ends missed hold by more than 20 ps, and 904 of the 944 chains between
# gated branches that the repair drew met hold without them once routed.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin ""
set setup_margin 0
