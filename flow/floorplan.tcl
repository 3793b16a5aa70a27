# Floorplan

source flow/load.tcl
source flow/settings/floorplan.tcl

# Read the netlist
read_verilog $results_dir/1_synth.v
link_design leeward_viu
read_sdc constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the netlist, each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQNx(\d+)_} [$master getName] {SDFHx\1_} twin]} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Check the frozen core against the site grid and the macro columns
set site [[lindex [$db getLibs] 0] findSite $site_name]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set column_step [expr {$macro_columns * $site_width}]
set width $core_width
set height $core_height
set columns [expr {$width / $column_step}]
set rows [expr {$height / $row_height}]
if {abs($columns - round($columns)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
    error "floorplan: core $width x $height um is not a whole number of macro column steps and rows"
}

# Stop on a netlist that no longer fits the frozen core
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: core %.3f x %.3f um, utilization %.2f%%, bound %.2f%%" $width $height \
    [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
if {$utilization > $utilization_limit} {
    error [format "floorplan: utilization %.2f%% is above the bound of %.2f%% for the frozen core" \
        [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
}

# Make the die, rows and tracks
set left $core_margin
set bottom $core_margin
set right [expr {$left + $width}]
set top [expr {$bottom + $height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$right + $core_margin}] [expr {$top + $core_margin}]] \
    -core_area [list $left $bottom $right $top]
source $platform_dir/openRoad/make_tracks.tcl

# Find the macro columns and their channels
set master [$db findMaster $macro_master]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set column_width [expr {$width / $macro_columns}]
puts [format "floorplan: channel %.3f um" [expr {$column_width - 2 * $macro_width}]]

# Place the low half flush south and the high half flush north, even banks facing east
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set name [$inst getName]
    if {![regexp $macro_pattern $name -> bank column]} {
        error "floorplan: macro $name names no bank and column"
    }
    set half [expr {$bank / 2}]
    set parity [expr {$bank % 2}]
    if {$parity} {
        set x [expr {$left + ($column + 1) * $column_width - $macro_width}]
        set orientation R0
    } else {
        set x [expr {$left + $column * $column_width}]
        set orientation MY
    }
    set y [expr {$half ? $top - $macro_height : $bottom}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 16} { error "floorplan: placed $placed macros, not 16" }

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Mark the stretches of edge that take pins
set middle [expr {($bottom + $top) / 2}]
set stretches [dict create \
    west_south [list left [expr {$bottom + $macro_height + $macro_halo_y}] [expr {$middle - $control_strip / 2}]] \
    west_strip [list left [expr {$middle - $control_strip / 2}] [expr {$middle + $control_strip / 2}]] \
    west_north [list left [expr {$middle + $control_strip / 2}] [expr {$top - $macro_height - $macro_halo_y}]] \
    east_south [list right [expr {$bottom + $macro_height + $macro_halo_y}] [expr {$middle - $control_strip / 2}]] \
    east_north [list right [expr {$middle + $control_strip / 2}] [expr {$top - $macro_height - $macro_halo_y}]]]
foreach channel {1 2} {
    set mouth [list [expr {$left + $channel * $column_width + $macro_width}] \
        [expr {$left + ($channel + 1) * $column_width - $macro_width}]]
    dict set stretches north_$channel [list top {*}$mouth]
    dict set stretches south_$channel [list bottom {*}$mouth]
}

# Sort the ports onto them by prefix and bit
set ports [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    switch -regexp -- $name {
        {^ld_data\[}            { set stretch [expr {$bit < 256 ? "west_south" : "west_north"}] }
        {^ld_}                  { set stretch west_strip }
        {^st_data\[}            { set stretch [expr {$bit < 256 ? "east_south" : "east_north"}] }
        {^st_addr\[}            { set stretch [expr {$bit < 12 ? "east_south" : "east_north"}] }
        {^st_valid\[}           { set stretch [expr {$bit < 1 ? "east_south" : "east_north"}] }
        {^bnd_data\[}           { set stretch [expr {$bit < 48 ? "north_1" : "north_2"}] }
        {^(bnd_valid|sts_error)$} { set stretch north_1 }
        {^bnd_ready$}           { set stretch north_2 }
        {^sts_}                 { set stretch [expr {$bit < 1 ? "north_1" : "north_2"}] }
        {^(clk|rst_n|scan_en|scan_in\[)} { set stretch south_1 }
        {^scan_out\[}           { set stretch south_2 }
        default                 { error "floorplan: port $name has no edge" }
    }
    dict lappend ports $stretch $name
}

# Constrain each group to its stretch
dict for {stretch names} $ports {
    lassign [dict get $stretches $stretch] edge begin end
    set region [format "%s:%.3f-%.3f" $edge $begin $end]
    puts "floorplan: [llength $names] ports on $region"
    set_io_pin_constraint -pin_names $names -region $region
}

# Place the pins on signal layers
set_routing_layers -signal $signal_layers -clock $clock_layers
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

write_db $results_dir/2_1_floorplan.odb
