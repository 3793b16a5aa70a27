# Detailed route

set input_db 5_2_global_route.odb
source flow/load_corners.tcl
source flow/settings/floorplan.tcl
source flow/settings/clock_tree.tcl
source flow/settings/routing.tcl
source flow/stage_reports.tcl
set ::clock_tree_built 1
read_sdc $clock_mode_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the global guides, M7 at most; the router cures antennas as it goes
detailed_route -output_drc $reports_dir/detail_route_drc.rpt -droute_time_limit $route_seconds \
    -top_routing_layer $top_signal_layer -verbose 1

# Count what is left: markers, antennas and opens
detailed_route -check_only -output_drc $reports_dir/detail_route_drc.rpt
set markers [count_route_violations $reports_dir/detail_route_drc.rpt]
set antennas [check_antennas -report_file $reports_dir/detail_route_antennas.rpt]
source $::env(WIRING_CHECK_HOOK)
puts "detail route: $markers violations, $antennas antenna violations, $wiring_faults wiring faults"
if {$markers || $antennas || $wiring_faults} { error "detail route: the route did not close" }

write_db $results_dir/5_3_detail_route.odb
