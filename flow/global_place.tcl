# Global placement

set input_db 3_scan_swap.odb
source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/placement.tcl
read_sdc constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spread the cells by wire length and timing
global_placement -timing_driven -density $place_density

write_db $results_dir/4_1_global_place.odb
