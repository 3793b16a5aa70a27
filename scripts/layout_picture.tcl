# Layout picture: the floorplan with the macros, the standard cells coloured by
# unit and the clock root, for judging the data flow

source flow/settings/synthesis.tcl
source flow/settings/floorplan.tcl
source flow/settings/clock_tree.tcl
set platform_dir $::env(PICTURE_PLATFORM)
set layout $::env(PICTURE_DEF)
set image $::env(PICTURE_IMAGE)
set width $::env(PICTURE_WIDTH)
puts "layout_picture: $layout"

proc fail {message} {
    puts "layout_picture: FAIL, $message"
    exit 1
}

# Read the layout views and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Units, after the floorplan of doc/plan.rst: the lanes of each half (each
# half has 16 lanes and half of the multipliers), the channel logic beside the
# macros (the banks' address, write and mask registers, and the operand path's
# parity swap, hold and operand registers), the control strip (checker, bundle
# queues, predicate files, link, reset synchronizer and the execute section's
# own pipeline control), the load port and the store port.
# Flat synthesis keeps the hierarchy only in the names of registers and clock
# gates (u_bank3.write_data\[22\]$_DFF_P_); the patterns match those names,
# with or without the escapes before the brackets.
# Each unit: key, highlight group, the colour that group's cells show in the
# picture (for the legend), legend title and contents, name pattern.
proc numbers {from to} {
    set list {}
    for {set i $from} {$i <= $to} {incr i} { lappend list $i }
    join $list |
}
set per_half [expr {$mul_lanes / 2}]
set index {\\?\[(%s)\\?\]}
set units [list \
    low_lanes 0 #00af00 "low-half lanes" "lanes 0-15, multipliers 0-[expr {$per_half - 1}]" \
        "^u_exec\\.(g_lane[format $index [numbers 0 15]]|u_mul_array\\.g_unit[format $index [numbers 0 [expr {$per_half - 1}]]])\\." \
    high_lanes 2 #00afaf "high-half lanes" "lanes 16-31, multipliers $per_half-[expr {$mul_lanes - 1}]" \
        "^u_exec\\.(g_lane[format $index [numbers 16 31]]|u_mul_array\\.g_unit[format $index [numbers $per_half [expr {$mul_lanes - 1}]]])\\." \
    channels 3 #af00af "banks' channel logic" "u_bank0-3, u_operand0-1" \
        {^u_(bank|operand)[0-9]+\.} \
    control 1 #afaf00 "control strip" "checker, queues, predicates, link, exec control" \
        {^u_(checker|queue[0-9]+|pred[0-9]+|link|reset_sync)\.|^u_exec\.[^.]+$} \
    load_port 4 #af0000 "load port" "u_load_port" \
        {^u_load_port\.} \
    store_port 12 #af848b "store port" "u_store_port" \
        {^u_store_port\.} \
]
set other_group 14
set other_colour #402060
set root_group 7

# A unit's pattern can be replaced for a run, as PICTURE_PATTERN_LOW_LANES and so on
set keys {}
foreach {key group colour title detail pattern} $units {
    set variable PICTURE_PATTERN_[string toupper $key]
    if {[info exists ::env($variable)]} {
        set pattern $::env($variable)
        puts "layout_picture: $key pattern from $variable"
    }
    if {[catch {regexp -- $pattern ""} message]} { fail "$key pattern $pattern: $message" }
    lappend keys $key
    dict set unit $key [dict create group $group colour $colour title $title detail $detail \
        pattern $pattern]
    set named($key) 0
    set attributed($key) 0
}

# Sort the cells: macros, physical cells (fill, taps, end caps), and the logic,
# whose names give the units' registers and clock gates
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST \
    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set macros {}
set logic_cells 0
set seeds {}
set overlaps {}
set unmatched {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] in $physical_types || [$master isFiller]} {
        continue
    } else {
        set logic($inst) 1
        incr logic_cells
    }
    set name [$inst getName]
    set found {}
    foreach key $keys {
        if {[regexp -- [dict get $unit $key pattern] $name]} { lappend found $key }
    }
    if {[llength $found] > 1} { lappend overlaps "$name ([join $found {, }])" }
    if {[llength $found] == 0} {
        if {[string match u_* $name] && [info exists logic($inst)]} { lappend unmatched $name }
        continue
    }
    set key [lindex $found 0]
    set owner($inst) $key
    set seed($inst) 1
    lappend seeds $inst
    if {[info exists logic($inst)]} { incr named($key) }
}
if {[llength $overlaps]} {
    fail "[llength $overlaps] cells match more than one unit, first [lindex $overlaps 0]"
}
set empty {}
foreach key $keys {
    puts [format "layout_picture: %-10s %6d cells named by %s" $key $named($key) [dict get $unit $key pattern]]
    if {$named($key) == 0} { lappend empty $key }
}
if {[llength $empty]} { fail "no cell matches the pattern of [join $empty {, }]" }
if {[llength $unmatched]} {
    puts "layout_picture: warning, [llength $unmatched] hierarchical cells in no unit, first [lindex $unmatched 0]"
}

# The logic between registers carries no hierarchy; give each such cell the unit
# of the registers, clock gates or macros that its outputs feed, nearest first,
# through data inputs only: no clock nets, and no scan inputs or enables.
set scan_pins {SI SE}
set frontier $seeds
while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
        set key $owner($inst)
        set is_seed [info exists seed($inst)]
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} continue
            if {$is_seed && [$mterm getName] in [concat $scan_pins $macro_clock_pins]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach driver [$net getITerms] {
                if {[$driver getIoType] ne "OUTPUT"} continue
                set cell [$driver getInst]
                if {[info exists owner($cell)] || ![info exists logic($cell)]} continue
                set owner($cell) $key
                lappend next $cell
                incr attributed($key)
            }
        }
    }
    set frontier $next
}
set others {}
foreach inst [array names logic] {
    if {![info exists owner($inst)]} { lappend others $inst }
}
foreach key $keys {
    puts [format "layout_picture: %-10s %6d named + %6d logic cells" $key \
        $named($key) $attributed($key)]
}
puts [format "layout_picture: %-10s %6d logic cells in no unit (clock tree, scan and hold buffers, port buffers)" \
    other [llength $others]]
puts "layout_picture: [llength $macros] macros, $logic_cells logic cells"

# The clock root is the register tree's root on the clock port's net, beside
# the macro branch's own root; the trunk buffers hang on the root's output
set port [$block findBTerm $clock_port]
if {$port eq "NULL"} { fail "no port $clock_port, so no clock root" }
set clock_net [$port getNet]
if {$clock_net eq "NULL"} { fail "port $clock_port has no net, so no clock root" }
set roots {}
foreach iterm [$clock_net getITerms] {
    if {![string match macro_clock_* [[$iterm getInst] getName]]} { lappend roots [$iterm getInst] }
}
if {[llength $roots] != 1} {
    fail "the net of port $clock_port reaches [llength $roots] cells beside the macro root, not one clock root"
}
set root [lindex $roots 0]
set trunks {}
foreach iterm [$root getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
        if {[string match clock_trunk* [[$sink getInst] getName]]} { lappend trunks [$sink getInst] }
    }
}
if {[llength $trunks] != 1} { fail "the clock root [$root getName] drives [llength $trunks] clock_trunk buffers, not one" }
set trunk [lindex $trunks 0]
proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set core [$block getCoreArea]
lassign [centre $root] root_x root_y
lassign [centre $trunk] trunk_x trunk_y
puts [format "layout_picture: clock root %s (%s) at (%.2f, %.2f), core centre (%.2f, %.2f); trunk %s at (%.2f, %.2f)" \
    [$root getName] [[$root getMaster] getName] $root_x $root_y \
    [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}] \
    [$trunk getName] $trunk_x $trunk_y]

# The view: the die, a legend column to the west and the pin labels around it
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set area [list [expr {$die_x0 - 0.6 * $die_width}] [expr {$die_y0 - 0.045 * $die_height}] \
    [expr {$die_x1 + 0.12 * $die_width}] [expr {$die_y1 + 0.045 * $die_height}]]
# Text sizes are in pixels; keep them in proportion for another width
proc text_size {points} {
    global width
    expr {max(6, round($points * $width / 1100.0))}
}
set step [expr {0.0375 * $die_height}]

gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Rulers" visible true

    # Cells are drawn only as highlights: the units, then the rest faintly
    foreach inst [array names logic] {
        if {[info exists owner($inst)]} {
            gui::highlight_inst [$inst getName] [dict get $unit $owner($inst) group]
        } else {
            gui::highlight_inst [$inst getName] $other_group
        }
    }
    gui::highlight_inst [$root getName] $root_group
    gui::highlight_inst [$trunk getName] $root_group

    # Each macro by its bank and column
    foreach inst $macros {
        if {[regexp $macro_pattern [$inst getName] -> bank column]} {
            add_label -position [centre $inst] -color #c0c0c0 -size [text_size 9] "b${bank}c$column"
        }
    }

    # The clock root
    add_label -position [list $root_x $root_y] -color white -size [text_size 26] "\u2295"
    add_label -position [list [expr {$root_x + 0.025 * $die_width}] $root_y] -anchor "left center" \
        -color white -size [text_size 10] "clock root"

    # The pins of the ports, after the floorplan's edges
    set middle_x [expr {($die_x0 + $die_x1) / 2}]
    set middle_y [expr {($die_y0 + $die_y1) / 2}]
    set gap [expr {0.01 * $die_width}]
    add_label -position [list [expr {$die_x0 - $gap}] $middle_y] -anchor "right center" -color white -size [text_size 10] "ld_data \u25b8"
    add_label -position [list [expr {$die_x1 + $gap}] $middle_y] -anchor "left center" -color white -size [text_size 10] "\u25b8 st_data"
    add_label -position [list $middle_x [expr {$die_y1 + $gap}]] -anchor "bottom center" -color white -size [text_size 10] "\u25be bundle link and status"
    add_label -position [list $middle_x [expr {$die_y0 - $gap}]] -anchor "top center" -color white -size [text_size 10] "\u25b4 clk, rst_n, scan"

    # A scale of 20 um under the die's south-west corner
    gui::add_ruler $die_x0 [expr {$die_y0 - 2 * $gap}] [expr {$die_x0 + 20}] [expr {$die_y0 - 2 * $gap}]

    # The legend
    set x [expr {[lindex $area 0] + 0.03 * $die_width}]
    set indent [expr {0.03 * $die_width}]
    set y [expr {$die_y1 - 0.5 * $step}]
    add_label -position [list $x $y] -anchor "left center" -color white -size [text_size 12] "leeward_viu, [file tail $layout]"
    set y [expr {$y - 1.5 * $step}]
    foreach key $keys {
        add_label -position [list $x $y] -anchor "left center" -color [dict get $unit $key colour] -size [text_size 12] "\u25a0"
        add_label -position [list [expr {$x + $indent}] $y] -anchor "left center" -color white -size [text_size 11] \
            [format "%s  %d + %d" [dict get $unit $key title] $named($key) $attributed($key)]
        set y [expr {$y - 0.8 * $step}]
        add_label -position [list [expr {$x + $indent}] $y] -anchor "left center" -color #a0a0a0 -size [text_size 9] \
            [dict get $unit $key detail]
        set y [expr {$y - 1.2 * $step}]
    }
    add_label -position [list $x $y] -anchor "left center" -color $other_colour -size [text_size 12] "\u25a0"
    add_label -position [list [expr {$x + $indent}] $y] -anchor "left center" -color white -size [text_size 11] \
        "no unit  [llength $others]"
    set y [expr {$y - 0.8 * $step}]
    add_label -position [list [expr {$x + $indent}] $y] -anchor "left center" -color #a0a0a0 -size [text_size 9] \
        "clock tree, scan, hold and port buffers"
    set y [expr {$y - 1.2 * $step}]
    add_label -position [list $x $y] -anchor "left center" -color white -size [text_size 12] "\u2295"
    add_label -position [list [expr {$x + $indent}] $y] -anchor "left center" -color white -size [text_size 11] "clock root"
    set y [expr {$y - 0.8 * $step}]
    add_label -position [list [expr {$x + $indent}] $y] -anchor "left center" -color #a0a0a0 -size [text_size 9] \
        [format "%s at (%.1f, %.1f), %s" [$root getName] $root_x $root_y [$trunk getName]]
    set y [expr {$y - 1.2 * $step}]
    add_label -position [list $x $y] -anchor "left center" -color #c0c0c0 -size [text_size 12] "\u25a1"
    add_label -position [list [expr {$x + $indent}] $y] -anchor "left center" -color white -size [text_size 11] \
        "[llength $macros] macros, bN cM: bank N column M"
    set y [expr {$y - 1.5 * $step}]
    foreach line {
        "Counts: registers and clock gates named in the unit"
        "+ the logic that feeds them. Scale bar 20 um."
        "Fill and tap cells and wires are not drawn."
    } {
        add_label -position [list $x $y] -anchor "left center" -color #a0a0a0 -size [text_size 9] $line
        set y [expr {$y - 0.8 * $step}]
    }

    save_image -area $area -width $width $image
} false

if {![file exists $image] || [file size $image] == 0} { fail "no image written" }
puts "layout_picture: drew $image"
