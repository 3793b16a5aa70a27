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

# Take the macro clock pins off the clock, so that the tree balances registers alone
set clock_net [[$block findBTerm $clock_port] getNet]
set macros {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp $macro_pattern [$inst getName] -> bank column]} {
        error "clock tree: macro [$inst getName] names no bank and column"
    }
    $iterm disconnect
    dict set macros [$inst getName] [list $inst [expr {$bank / 2}] [expr {$column / 2}]]
}
puts "clock tree: [dict size $macros] macros off the clock"
if {[dict size $macros] != 16} { error "clock tree: [dict size $macros] macros on $clock_port, not 16" }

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

# Build the register tree, clock gates as they stand
clock_tree_synthesis -max_skew $clock_skew_limit -no_gate_clones

# Move the root to the core centre
set roots [lmap iterm [$clock_net getITerms] { $iterm getInst }]
if {[llength $roots] != 1} { error "clock tree: $clock_port drives [llength $roots] cells, not one root" }
set root [lindex $roots 0]
set master [$root getMaster]
$root setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
puts "clock tree: root [$root getName] ([$master getName]) at the core centre"

# Put the trunk buffer between the root and the register tree
set root_net [[$root findITerm Y] getNet]
set trunk [insert_buffer -buffer_cell $trunk_cell -net [$root_net getName] \
    -location [list [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu + 1.0}]] \
    -buffer_name clock_trunk -net_name clock_trunk]
set root_net [[$root findITerm Y] getNet]

# Start the macro branch one buffer after the root, which keeps the lead over the leaf-level gates
set macro_delay [odb::dbInst_create $block [$db findMaster $macro_delay_cell] macro_clock_delay]
set macro_root_net [odb::dbNet_create $block macro_clock_delayed]
$macro_root_net setSigType CLOCK
[$macro_delay findITerm A] connect $root_net
[$macro_delay findITerm Y] connect $macro_root_net
$macro_delay setLocation [expr {$centre_x + 2 * $dbu}] [expr {$centre_y - 2 * $dbu}]
$macro_delay setPlacementStatus PLACED

# Hang each quarter's macros on a driver from the root, one leaf buffer a macro
set quarters {}
dict for {name entry} $macros {
    lassign $entry inst half side
    dict lappend quarters "$half $side" $inst
}
set branch [list $macro_delay]
dict for {quarter insts} $quarters {
    lassign $quarter half side
    set driver [odb::dbInst_create $block [$db findMaster [lindex $macro_driver_cells $half]] macro_clock_driver_${half}_$side]
    set driver_net [odb::dbNet_create $block macro_clock_quarter_${half}_$side]
    $driver_net setSigType CLOCK
    [$driver findITerm A] connect $macro_root_net
    [$driver findITerm Y] connect $driver_net
    lappend branch $driver
    set xs {}
    foreach inst $insts {
        regexp $macro_pattern [$inst getName] -> bank column
        set leaf [odb::dbInst_create $block [$db findMaster $macro_leaf_cell] macro_clock_leaf_${bank}_$column]
        set leaf_net [odb::dbNet_create $block macro_clock_${bank}_$column]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $driver_net
        [$leaf findITerm Y] connect $leaf_net
        foreach pin $macro_clock_pins { [$inst findITerm $pin] connect $leaf_net }
        lappend branch $leaf

        # Stand the leaf in the channel beside the macro's clock pins
        set pin_box [[$inst findITerm [lindex $macro_clock_pins 0]] getBBox]
        set box [$inst getBBox]
        set gap [expr {round($macro_leaf_gap * $dbu)}]
        if {[$pin_box xMin] > ([$box xMin] + [$box xMax]) / 2} {
            set x [expr {[$box xMax] + $gap}]
        } else {
            set x [expr {[$box xMin] - [[$leaf getMaster] getWidth] - $gap}]
        }
        set y [expr {[$pin_box yMin] - $dbu / 2}]
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        lappend xs $x
    }

    # Stand the driver amid its leaves, just inside the macro row
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set offset [expr {round($macro_driver_offset * $dbu)}]
    $driver setLocation $x [expr {$half ? $y - $offset : $y + $offset}]
    $driver setPlacementStatus PLACED
}
puts "clock tree: macro branch of [llength $branch] buffers"

# Keep the root, trunk and macro branch out of later repairs
set kept [concat [list [$root getName] [get_full_name $trunk]] [lmap inst $branch { $inst getName }]]
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets [lmap inst [concat $branch [list $root]] { [[$inst findITerm Y] getNet] getName }]]
detailed_placement

# Count port budgets from the built tree
set ::clock_tree_built 1
read_sdc $clock_mode_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# Repair setup, then hold with the delay cells freed
repair_design
source $::env(SETUP_REPAIR_HOOK)
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Report setup at ss and hold at ff
estimate_parasitics -placement
report_stage_timing clock_tree

write_db $results_dir/5_1_clock_tree.odb
