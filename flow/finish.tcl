# Fill, views and final timing

set input_db 5_4_eco.odb
source flow/load_corners.tcl
source flow/settings/floorplan.tcl
source flow/settings/clock_tree.tcl
source flow/settings/routing.tcl
source flow/stage_reports.tcl
set ::clock_tree_built 1
read_sdc $clock_mode_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform_dir/rcx_patterns.rules

# Fill every row, taps kept
# Plain fillers only: decap cells placed after routing can break spacing to wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Write the layout before extraction, which drops the router's patches
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
set physical [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} continue
    $master getName
}]]
write_verilog -remove_cells $physical $results_dir/6_final.v

# Report setup at ss and hold at ff on extracted wires
extract_parasitics -ext_model_file $rules
write_spef $results_dir/6_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $results_dir/6_final.spef
}
report_stage_timing final
