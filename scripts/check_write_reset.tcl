# Reset cone of the macro write registers

# Load the netlist on the slow-corner views
source flow/load.tcl
read_verilog $::env(CHECK_NETLIST)
link_design leeward_viu

set failures 0
set checked 0

proc item {name passed detail} {
    global failures
    puts [format "%-5s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} { incr failures }
}

# The synchronizer's second stage is the synchronized reset
set sync [get_cells -hierarchical -filter "name =~ *u_reset_sync*stage2*"]
if {[llength $sync] != 1} {
    item synchronizer 0 "found [llength $sync] second stages of the reset synchronizer, expected 1"
    exit 1
}
set sync_name [get_full_name $sync]
puts "check_write_reset: synchronized reset from $sync_name"

# List the registers that drive a pin, by their clock pins
proc driving_registers {pin} {
    set registers {}
    foreach start [get_fanin -to $pin -startpoints_only] {
        if {[get_property $start is_port]} { continue }
        lappend registers [get_cells -of_objects $start]
    }
    return [lsort -unique $registers]
}

# Tell whether the reset reaches a register's data input
proc reset_in_cone {register} {
    global sync_name
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {![regexp {/(D|SI)$} [get_full_name $pin]]} { continue }
        foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
            if {[get_full_name $start] eq $sync_name} { return 1 }
        }
    }
    return 0
}

# Walk every macro's write pins
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
item macros [expr {[llength $macros] == 16}] "[llength $macros] register macros"

foreach macro $macros {
    set name [get_full_name $macro]
    set registers {}
    set missing {}
    foreach group {waddr_in wdata_in wmask_in} {
        set pins [get_pins $name/$group*]
        if {[llength $pins] == 0} { lappend missing $group }
        foreach pin $pins {
            lappend registers {*}[driving_registers $pin]
        }
    }
    set registers [lsort -unique $registers]
    set enables [driving_registers [get_pins $name/wen_in]]

    # The enable register must show the reset, or the walk sees nothing
    set enable_reset 0
    foreach register $enables {
        if {[reset_in_cone $register]} { set enable_reset 1 }
    }

    set reset_hits {}
    foreach register $registers {
        incr checked
        if {[reset_in_cone $register]} { lappend reset_hits [get_full_name $register] }
    }

    if {[llength $missing] > 0} {
        item $name 0 "no pins for [join $missing {, }]"
    } elseif {[llength $registers] == 0 || [llength $enables] == 0} {
        item $name 0 "[llength $registers] address, data and mask registers and [llength $enables] enable registers found"
    } elseif {!$enable_reset} {
        item $name 0 "the reset does not reach the write enable register, so the walk cannot be trusted"
    } elseif {[llength $reset_hits] > 0} {
        item $name 0 "the reset reaches [llength $reset_hits] address, data or mask registers, such as [lindex $reset_hits 0]"
    } else {
        item $name 1 "[llength $registers] address, data and mask registers free of the reset, enable reset"
    }
}

puts "check_write_reset: $checked registers checked, $failures failures"
if {$failures > 0 || $checked == 0} {
    puts "check_write_reset: FAIL"
    exit 1
}
puts "check_write_reset: PASS"
