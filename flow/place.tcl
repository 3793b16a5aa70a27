# Placement

set input_db 4_2_scan_stitch.odb
source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/placement.tcl
read_sdc constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Settle the scan wiring into the placement
global_placement -incremental -timing_driven -density $place_density

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report setup at the slow corner with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports_dir/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports_dir/place_setup_ends.rpt
report_worst_slack -max -digits 1 > $reports_dir/place_summary.txt
report_tns -digits 1 >> $reports_dir/place_summary.txt
report_design_area >> $reports_dir/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout >> $reports_dir/place_summary.txt

write_db $results_dir/4_3_place.odb
write_def $results_dir/4_place.def
