# Timing ECO on the routed layout

set input_db 5_3_detail_route.odb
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

# Repair hold and setup on extracted wires, routing each round's changes
unset_dont_use $hold_cells
source $::env(ROUTED_REPAIR_HOOK)

# Check the routes that the repair left
detailed_route -check_only -output_drc $reports_dir/eco_drc.rpt
set markers [count_route_violations $reports_dir/eco_drc.rpt]
set antennas [check_antennas -report_file $reports_dir/eco_antennas.rpt]
source $::env(WIRING_CHECK_HOOK)
puts "eco: $markers router violations, $antennas antenna violations, $wiring_faults wiring faults"
if {$markers || $antennas || $wiring_faults} { error "eco: the repaired routes did not close" }

write_db $results_dir/5_4_eco.odb
