# Timing views against the routed netlist

source flow/settings/synthesis.tcl
set check $::env(VIEWS_CHECK)
set view $::env(VIEWS_FILE)
set corner $::env(VIEWS_CORNER)
set platform_dir $::env(VIEWS_PLATFORM)
set mended_dir $::env(VIEWS_MENDED)
set netlist $::env(VIEWS_NETLIST)
set design $::env(VIEWS_DESIGN)
puts "check_timing_views: $check $view at $corner"

# Stop the check with its reason
proc fail {message} {
    puts "check_timing_views: FAIL, $message"
    exit 1
}

# Read a file, stopping on an error or a warning
proc read_strictly {command file} {
    sta::redirect_string_begin
    set failed [catch {$command $file} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} { fail "$command $file: $message" }
    set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
    if {[llength $warnings]} { fail "$command $file: [lindex $warnings 0]" }
}

# Run a report and keep its text
proc captured {args} {
    sta::redirect_string_begin
    set failed [catch {{*}$args} message]
    set text [sta::redirect_string_end]
    if {$failed} { fail "[lindex $args 0]: $message" }
    return $text
}

# Read the corner's cell views, the mended clock gates and the macro
# The cell views warn of timing groups on output ports (1212), which are harmless.
suppress_msg 1212
foreach flavour $vt_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set file [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib*]] 0]
        if {$group eq "SEQ"} { set file $mended_dir/[file tail $file] }
        read_liberty $file
    }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib

# Read the routed netlist
read_verilog $netlist
link_design $design
puts "check_timing_views: $netlist linked"

# Collect the netlist's ports with their directions
set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}

if {$check eq "liberty"} {
    # Find the block's cell in the view, in the library of its corner
    read_strictly read_liberty $view
    set cells [get_lib_cells -quiet */$design]
    if {[llength $cells] != 1} { fail "$view holds [llength $cells] cells $design" }
    set cell [lindex $cells 0]
    set library [get_name [$cell liberty_library]]
    if {$library ne "${design}_[string tolower $corner]"} { fail "$view holds $design in library $library" }

    # Check that its pins are the netlist's ports, alike in direction
    set pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[$pin is_bus] || [$pin is_bundle]} continue
        set direction [get_property $pin direction]
        if {$direction in {power ground}} continue
        dict set pins [get_full_name $pin] $direction
    }
    set missing [lmap name [dict keys $ports] { if {[dict exists $pins $name]} continue; set name }]
    set extra [lmap name [dict keys $pins] { if {[dict exists $ports $name]} continue; set name }]
    set turned [lmap name [dict keys $ports] {
        if {![dict exists $pins $name] || [dict get $pins $name] eq [dict get $ports $name]} continue
        set name
    }]
    puts "check_timing_views: $library/$design has [dict size $pins] signal pins, the netlist [dict size $ports] ports"
    if {[llength $missing]} { fail "[llength $missing] ports missing from $view: [join [lrange $missing 0 4] {, }]" }
    if {[llength $extra]} { fail "[llength $extra] pins of $view are no port of the netlist: [join [lrange $extra 0 4] {, }]" }
    if {[llength $turned]} { fail "[llength $turned] pins of $view differ in direction: [join [lrange $turned 0 4] {, }]" }
    puts "check_timing_views: $view holds $design with all [dict size $ports] ports"

} elseif {$check eq "sdc"} {
    # Refuse the sign-off command's budget procedures, which the top level does not have
    set channel [open $view]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    if {[regexp -line {^.*/opt/signoff.*$} $text line] || [regexp -line {^\s*source\s.*$} $text line]} {
        fail "$view does not stand alone: $line"
    }
    read_strictly read_sdc $view

    # Check that every clock is propagated through the built tree
    set clocks [all_clocks]
    if {![llength $clocks]} { fail "$view creates no clock" }
    foreach clock $clocks {
        if {![$clock is_propagated]} { fail "clock [get_name $clock] of $view is not propagated" }
    }
    puts "check_timing_views: clocks [join [lmap clock $clocks { get_name $clock }] {, }], propagated"

    # Find the inputs that a delay bound covers in place of an input delay
    set bounded {}
    foreach {line names} [regexp -all -inline -line {^set_max_delay\s.*-from \[get_ports \{?([^\]\}]*)\}?\]} $text] {
        lappend bounded {*}$names
    }

    # Check the constraints for gaps
    set report [captured check_setup -verbose]
    set finding ""
    set problems {}
    set excused {}
    foreach line [split $report \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: (.*)$} $line -> finding]} continue
        if {$finding eq "" || ![regexp {^\s+(\S+)$} $line -> name]} { fail "check_setup line '$line' cannot be read" }
        if {[string match "*missing set_input_delay*" $finding] && $name in $bounded} {
            lappend excused $name
        } else {
            lappend problems "$finding $name"
        }
    }
    if {$finding ne "" && ![llength $problems] && ![llength $excused]} { fail "check_setup reported '$finding' without names" }
    if {[llength $problems]} { fail "check_setup: [llength $problems] findings, first: [lindex $problems 0]" }
    puts "check_timing_views: check_setup finds no unconstrained endpoint, clock, loop or port gap[expr {[llength $excused] ? "; [join $excused {, }] with no input delay, bounded by set_max_delay" : ""}]"

} elseif {$check eq "spef"} {
    # Read the parasitics and find the drivers left without them
    read_strictly read_spef $view
    set report [captured report_parasitic_annotation -report_unannotated]
    set counted 0
    set totals {}
    set drivers {}
    foreach line [split $report \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            incr counted
            dict set totals $kind $count
        } elseif {$counted && [regexp {^\s+(\S+)$} $line -> name]} {
            lappend drivers $name
        } else {
            fail "report_parasitic_annotation line '$line' cannot be read"
        }
    }
    if {$counted != 2 || [llength $drivers] != [dict get $totals unannotated] + [dict get $totals "partially unannotated"]} {
        fail "report_parasitic_annotation cannot be read"
    }

    # Check that no driver without parasitics has a load
    set loaded {}
    foreach name $drivers {
        # A port's net carries the port's name
        if {[llength [get_ports -quiet $name]]} {
            set nets [get_nets -quiet $name]
        } elseif {[llength [get_pins -quiet $name]]} {
            set nets [get_nets -quiet -of_objects [get_pins $name]]
        } else {
            fail "driver $name is neither a port nor a pin of the netlist"
        }
        set loads 0
        foreach net $nets {
            # An open pin gives the net NULL
            if {$net eq "NULL"} continue
            incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {$loads} { lappend loaded "$name ($loads loads)" }
    }
    set nets [exec grep -c {^\*D_NET} $view]
    puts "check_timing_views: $nets nets in the file, [llength $drivers] drivers without parasitics, [llength $loaded] of them with a load"
    if {[llength $loaded]} { fail "[llength $loaded] nets with a driver and a load have no parasitics, first [lindex $loaded 0]" }
    puts "check_timing_views: every net with a driver and a load is annotated"

} else {
    fail "no check '$check'"
}
puts "check_timing_views: done"
