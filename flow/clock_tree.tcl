# Clock tree

set input_db 4_3_place.odb
source flow/load_corners.tcl
source flow/settings/floorplan.tcl
source flow/settings/placement.tcl
source flow/settings/clock_tree.tcl
source flow/stage_reports.tcl
read_sdc $clock_mode_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Take the macro clock gates off the clock, so that the tree balances registers
# alone. Each macro clock pin is driven by a clock gate of its own.
set clock_net [[$block findBTerm $clock_port] getNet]
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp $macro_pattern [$inst getName] -> bank column]} {
        error "clock tree: macro [$inst getName] names no bank and column"
    }
    foreach pin $macro_clock_pins {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { error "clock tree: [$inst getName]/$pin is not connected" }
        set gates {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend gates [$iterm getInst] }
        }
        set gate [lindex $gates 0]
        if {[llength $gates] != 1 || ![string match $clock_gate_pattern [[$gate getMaster] getName]]} {
            error "clock tree: [$inst getName]/$pin is not driven by one clock gate"
        }
        if {[llength [$net getITerms]] != 2} {
            error "clock tree: the gate of [$inst getName]/$pin drives more than the pin"
        }
        set clock_pin [$gate findITerm CLK]
        if {[$clock_pin getNet] ne $clock_net} {
            error "clock tree: the gate of [$inst getName]/$pin does not take $clock_port"
        }
        $clock_pin disconnect
        dict set macro_gates [$gate getName] [list $gate $inst $pin $bank $column [expr {$bank / 2}] [expr {$column / 2}]]
    }
}
puts "clock tree: [dict size $macro_gates] macro clock gates off the clock"
if {[dict size $macro_gates] != 2 * 16} { error "clock tree: [dict size $macro_gates] macro clock gates on $clock_port, not 32" }

# Halve a gate's registers along the longer side of their spread until each part is small enough
proc split_registers {registers limit} {
    if {[llength $registers] <= $limit} { return [list $registers] }
    set xs [lmap register $registers { lindex $register 1 }]
    set ys [lmap register $registers { lindex $register 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $registers]
    set half [expr {[llength $sorted] / 2}]
    concat [split_registers [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_registers [lrange $sorted $half end] $limit]
}

# Copy each large clock gate into one gate per group of nearby registers
# A gate whose registers spread over the core gets a deep subtree of its own
# that shares little with its neighbours' clock paths, so transfers between
# two such branches miss hold by their skew. Gates at the leaves of the tree
# share most of their path with the registers around them.
set gates_split 0
set gate_copies 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $clock_gate_pattern [$master getName]]} continue
    set registers {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend registers [list $iterm $x $y]
    }
    if {[llength $registers] <= $clock_gate_split_above} continue
    incr gates_split
    set copy 0
    foreach group [split_registers $registers $clock_gate_group_size] {
        set xs [lmap register $group { lindex $register 1 }]
        set ys [lmap register $group { lindex $register 2 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        if {$copy > 0} {
            set gate [odb::dbInst_create $block $master [$inst getName]_copy$copy]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$inst getName]_copy${copy}_gclk]
            [$gate findITerm GCLK] connect $net
            foreach register $group {
                set iterm [lindex $register 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr gate_copies
        } else {
            set gate $inst
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr copy
    }
}
detailed_placement
puts "clock tree: $gates_split clock gates over $clock_gate_split_above registers split, $gate_copies copies added"

# Build the register tree, clock gates as they stand, with its root where the
# tree puts it
clock_tree_synthesis -max_skew $clock_skew_limit -no_gate_clones {*}$clock_tree_options
set roots [lmap iterm [$clock_net getITerms] { $iterm getInst }]
if {[llength $roots] != 1} { error "clock tree: $clock_port drives [llength $roots] cells, not one root" }
set root [lindex $roots 0]
lassign [$root getLocation] root_x root_y
puts [format "clock tree: root %s (%s) at (%.2f, %.2f)" [$root getName] [[$root getMaster] getName] \
    [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# Delay the register tree by a trunk buffer after its root, by what the macro
# lead needs beyond what the macro branch gives
set root_net [[$root findITerm Y] getNet]
set trunk_names {}
foreach cell $register_trunk_cells {
    set trunk [insert_buffer -buffer_cell $cell -net [$root_net getName] \
        -buffer_name clock_trunk -net_name clock_trunk_net]
    lappend trunk_names [get_full_name $trunk]
    set root_net [[[$block findInst [get_full_name $trunk]] findITerm Y] getNet]
}
puts "clock tree: [llength $trunk_names] trunk buffers after the root: $register_trunk_cells"

# The macro branch: a root of its own on the clock port's net beside the
# register tree's root, one driver for each quarter's eight gates, part way out
# to them, and the gates beside their macros' clock pins. It shares only the
# port's wire with the register tree, so that the lead comes from a short
# branch, not from a later register tree.
set macro_root [odb::dbInst_create $block [$db findMaster $macro_root_cell] macro_clock_root]
set macro_root_net [odb::dbNet_create $block macro_clock_root_out]
$macro_root_net setSigType CLOCK
[$macro_root findITerm A] connect $clock_net
[$macro_root findITerm Y] connect $macro_root_net
set macro_root_x [expr {$root_x + [[$root getMaster] getWidth]}]
set macro_root_y $root_y
$macro_root setLocation $macro_root_x $macro_root_y
$macro_root setPlacementStatus PLACED
set branch [list $macro_root]

# Size the macro clock gates for the macro pins' load
set gate_master [$db findMaster $macro_gate_cell]
if {$gate_master eq "NULL"} { error "clock tree: no cell $macro_gate_cell" }
dict for {name entry} $macro_gates { [lindex $entry 0] swapMaster $gate_master }

# Stand each gate in the channel beside its macro's clock pins, read and write
# gates side by side
set quarters {}
dict for {name entry} $macro_gates {
    lassign $entry gate inst pin bank column half side
    set pin_box [[$inst findITerm $pin] getBBox]
    set box [$inst getBBox]
    set gap [expr {round($macro_gate_gap * $dbu)}]
    set width [[$gate getMaster] getWidth]
    set step [expr {[lsearch $macro_clock_pins $pin] * ($width + $gap)}]
    if {[$pin_box xMin] > ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMax] + $gap + $step}]
    } else {
        set x [expr {[$box xMin] - $width - $gap - $step}]
    }
    set y [expr {[$pin_box yMin] - $dbu / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    dict lappend quarters "$half $side" $gate
}

# Hang each quarter's gates on a driver amid them, just inside the macro row,
# and each half's drivers on a chain of repeaters from the macro root, which
# splits the long wire to the far macro row
set drivers {}
dict for {quarter gates} $quarters {
    lassign $quarter half side
    set driver [odb::dbInst_create $block [$db findMaster [lindex $macro_driver_cells $half]] macro_clock_driver_${half}_$side]
    set driver_net [odb::dbNet_create $block macro_clock_quarter_${half}_$side]
    $driver_net setSigType CLOCK
    [$driver findITerm Y] connect $driver_net
    lappend branch $driver
    set xs {}
    set ys {}
    foreach gate $gates {
        [$gate findITerm CLK] connect $driver_net
        lassign [$gate getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set offset [expr {round($macro_driver_offset * $dbu)}]
    set y [expr {$y < $centre_y ? $y + $offset : $y - $offset}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    dict lappend drivers $half [list $driver $x $y]
}
dict for {half entries} $drivers {
    set xs [lmap entry $entries { lindex $entry 1 }]
    set ys [lmap entry $entries { lindex $entry 2 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set shares [lindex $macro_repeater_shares $half]
    set net $macro_root_net
    set index 0
    foreach share $shares {
        incr index
        set repeater [odb::dbInst_create $block [$db findMaster $macro_repeater_cell] macro_clock_repeater_${half}_$index]
        set repeater_net [odb::dbNet_create $block macro_clock_repeater_${half}_${index}_out]
        $repeater_net setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $repeater_net
        $repeater setLocation [expr {round($macro_root_x + $share * ($x - $macro_root_x))}] \
            [expr {round($macro_root_y + $share * ($y - $macro_root_y))}]
        $repeater setPlacementStatus PLACED
        lappend branch $repeater
        set net $repeater_net
    }
    foreach entry $entries { [[lindex $entry 0] findITerm A] connect $net }
}
# Give the clock gates' test enables nets of their own from the scan_en port:
# one for the macro clock gates and one for the others. The gates take the
# clock before the registers from which the port's budget counts (the macro
# gates 100 to 250 ps before), and on the registers' scan_en tree, 7 to 9
# buffers deep for 17,000 scan enables, their test enables missed setup by up
# to 164 ps. The setup repair that changes a few cells at a time changed none
# of that tree's buffers, each of which carries hundreds of loads.
# repair_design below buffers the new nets from the port instead.
set scan_port_net [[$block findBTerm $scan_enable_port] getNet]
set scan_box [[lindex [[$block findBTerm $scan_enable_port] getBPins] 0] getBBox]
set scan_nets {}
foreach group {macro other} {
    set scan_buffer [odb::dbInst_create $block [$db findMaster $gate_scan_cell] ${group}_gate_scan_enable]
    set scan_net [odb::dbNet_create $block ${group}_gate_scan_enable_out]
    [$scan_buffer findITerm A] connect $scan_port_net
    [$scan_buffer findITerm Y] connect $scan_net
    $scan_buffer setLocation [$scan_box xMin] [expr {max([$scan_box yMin], [$core yMin])}]
    $scan_buffer setPlacementStatus PLACED
    dict set scan_nets $group $scan_net
}
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
    set net [dict get $scan_nets [expr {[dict exists $macro_gates [$inst getName]] ? "macro" : "other"}]]
    set iterm [$inst findITerm SE]
    $iterm disconnect
    $iterm connect $net
    incr gates_moved
}
puts "clock tree: $gates_moved clock gates take the test enable from macro_gate_scan_enable and other_gate_scan_enable"

puts "clock tree: macro branch of [llength $branch] buffers and [dict size $macro_gates] clock gates"

# Keep the macro branch and its gates out of later repairs
set kept [concat [lmap inst $branch { $inst getName }] [dict keys $macro_gates] $trunk_names]
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets [concat [lmap inst $branch { [[$inst findITerm Y] getNet] getName }] \
    [lmap entry [dict values $macro_gates] { [[[lindex $entry 0] findITerm GCLK] getNet] getName }]]]
detailed_placement

# Count port budgets from the built tree
set ::clock_tree_built 1
read_sdc $clock_mode_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# Stitch the scan chains anew by leaf clock net, on the timed tree
source flow/settings/scan.tcl
if {$scan_restitch} {
    source flow/scan_restitch.tcl
    scan_restitch $block $results_dir
    estimate_parasitics -placement
}

# Repair setup, then hold with the delay cells freed
repair_design
source $::env(SETUP_REPAIR_HOOK)
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
unset_dont_use $hold_cells
if {$hold_margin ne ""} { repair_timing -hold -hold_margin $hold_margin }
detailed_placement
optimize_mirroring
check_placement -verbose

# Report setup at ss and hold at ff
estimate_parasitics -placement
report_stage_timing clock_tree

write_db $results_dir/5_1_clock_tree.odb
