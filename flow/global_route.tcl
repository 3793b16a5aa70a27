# Global route

set input_db 5_1_clock_tree.odb
source flow/load_corners.tcl
source flow/settings/floorplan.tcl
source flow/settings/clock_tree.tcl
source flow/settings/routing.tcl
source flow/stage_reports.tcl
set ::clock_tree_built 1
read_sdc $clock_mode_constraints
set_propagated_clock [all_clocks]

# Start the M4 tracks anew below the north macro row, in step with its pins
# A macro row flush with the core's top edge cannot have its M4 pins on the
# platform's 48 nm grid, since the core height is a whole number of 270 nm rows.
# The seam lies above the edge pins, which stay on the first grid.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer $macro_pin_layer]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] x_origin x_count x_step
lassign [$grid getGridPatternY 0] y_origin y_count y_step
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set row_bottom [$core yMax]
set north_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getBBox] yMin] < $middle} continue
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend north_pins [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set south_count [expr {($row_bottom - $y_origin) / $y_step}]
set seam [expr {$y_origin + $south_count * $y_step}]
set north_origin [expr {$seam + ([lindex $north_pins 0] - $seam) % $y_step}]
set north_count [expr {([[$block getDieArea] yMax] - $north_origin) / $y_step + 1}]
foreach pin $north_pins {
    if {($pin - $north_origin) % $y_step} { error "global route: a north macro pin at $pin misses the common track grid" }
}
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $layer]
$grid addGridPatternX $x_origin $x_count $x_step
$grid addGridPatternY $y_origin $south_count $y_step
$grid addGridPatternY $north_origin $north_count $y_step
puts "global route: $macro_pin_layer tracks begin anew at $north_origin, for [llength $north_pins] north macro pins"

# Route on M2 to M7, with room kept for the detailed router
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $reports_dir/global_route_congestion.rpt -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
report_stage_timing global_route_first

# Repair setup and hold on the routes, then route what changed
global_route -start_incremental
repair_design
source $::env(SETUP_REPAIR_HOOK)
repair_timing -setup -setup_margin $route_setup_margin {*}$setup_repair_options
unset_dont_use $hold_cells
if {$route_hold_margin ne ""} { repair_timing -hold -hold_margin $route_hold_margin }
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/global_route_congestion.rpt

# Check antennas on the routes
set antennas [check_antennas -report_file $reports_dir/global_route_antennas.rpt]
puts "global route: $antennas antenna violations"

estimate_parasitics -global_routing
report_stage_timing global_route

write_db $results_dir/5_2_global_route.odb
