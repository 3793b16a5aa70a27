# Abstract against the routed layout

source flow/settings/synthesis.tcl
set platform_dir $::env(VIEWS_PLATFORM)
set lef $::env(VIEWS_LEF)
set def $::env(VIEWS_DEF)
set design $::env(VIEWS_DESIGN)
set failures 0

# Print one item and count it if it fails
proc item {name passed detail} {
    global failures
    puts [format "check_layout_view: %-4s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} { incr failures }
}

# Read the technology, the cells and the macro, then the abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
puts "check_layout_view: reading $lef"
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "check_layout_view: FAIL, $lef holds no macro $design"
    exit 1
}

# Read the routed layout
puts "check_layout_view: reading $def"
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

# Check the component and pin counts that the DEF states
regexp {COMPONENTS ([0-9]+) ;} [exec grep -m1 -E {^COMPONENTS [0-9]+ ;} $def] -> components
regexp {PINS ([0-9]+) ;} [exec grep -m1 -E {^PINS [0-9]+ ;} $def] -> pins
set insts [llength [$block getInsts]]
set bterms [llength [$block getBTerms]]
item components [expr {$insts == $components}] "$insts read, the DEF states $components"
item ports [expr {$bterms == $pins}] "$bterms read, the DEF states $pins"

# Check the macro's class and size against the die
set die [$block getDieArea]
set size_ok [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}]
item outline [expr {[$master getType] eq "BLOCK" && $size_ok}] \
    "[$master getType] [microns [$master getWidth]] x [microns [$master getHeight]] um, die [microns [$die dx]] x [microns [$die dy]] um"

# Collect each pin's direction and shapes, in the macro's frame
proc shapes {boxes} {
    lsort [lmap box $boxes { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
}
set abstract {}
foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    dict set abstract [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [shapes $boxes]]
}
set layout {}
foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    set placed [lmap shape [shapes $boxes] {
        lassign $shape layer x0 y0 x1 y1
        list $layer [expr {$x0 - [$die xMin]}] [expr {$y0 - [$die yMin]}] [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}]
    }]
    dict set layout [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] $placed]
}

# Check that the macro has every signal port of the layout, alike in direction and shape
set missing {}
set extra {}
set turned {}
set moved {}
set signals 0
dict for {name entry} $layout {
    lassign $entry type direction placed
    if {$type in {POWER GROUND}} continue
    incr signals
    if {![dict exists $abstract $name]} {
        lappend missing $name
        continue
    }
    lassign [dict get $abstract $name] pin_type pin_direction pin_shapes
    if {$pin_direction ne $direction || $pin_type in {POWER GROUND}} { lappend turned "$name $pin_direction" }
    if {$pin_shapes ne $placed || ![llength $placed]} { lappend moved $name }
}
dict for {name entry} $abstract {
    if {[lindex $entry 0] in {POWER GROUND}} continue
    if {![dict exists $layout $name]} { lappend extra $name }
}
item signal_pins [expr {![llength $missing] && ![llength $extra]}] \
    "[expr {$signals - [llength $missing]}] of the DEF's $signals signal ports in the macro, [llength $missing] missing[expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }])" : ""}], [llength $extra] not in the DEF[expr {[llength $extra] ? " ([join [lrange $extra 0 4] {, }])" : ""}]"
item directions [expr {![llength $turned]}] \
    "[llength $turned] pins of another direction than their port[expr {[llength $turned] ? ", first [lindex $turned 0]" : ""}]"
item shapes [expr {![llength $moved]}] \
    "[llength $moved] pins of another layer or shape than their port[expr {[llength $moved] ? ", first [lindex $moved 0]" : ""}]"

# Check the supply pins
set supplies [lsort [lmap {name entry} $abstract { if {[lindex $entry 0] ni {POWER GROUND}} continue; list $name [lindex $entry 0] }]]
item supplies [expr {$supplies eq {{VDD POWER} {VSS GROUND}}}] "[join $supplies {, }]"

puts "check_layout_view: $failures failed"
if {$failures} { exit 1 }
puts "check_layout_view: done"
