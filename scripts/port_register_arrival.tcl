# Clock arrival of the port budgets' reference register

source flow/settings/synthesis.tcl
set netlist $::env(ABSTRACT_NETLIST)
set spef $::env(ABSTRACT_SPEF)
set tag $::env(ABSTRACT_CORNER)
set platform_dir $::env(ABSTRACT_PLATFORM)
set record $::env(ABSTRACT_RECORD)
puts "port_register_arrival: $tag, $netlist, $spef"

# Load one corner's cell views and the routed netlist
foreach flavour $vt_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*]] 0]
    }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
read_verilog $netlist
link_design leeward_viu

# Read the sign-off extraction, which must cover nearly every driver
proc unannotated {} {
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        error "port_register_arrival: cannot read report_parasitic_annotation"
    }
    return $count
}
set drivers [unannotated]
read_spef $spef
set bare [unannotated]
puts "port_register_arrival: $bare of $drivers drivers without parasitics"
if {$bare > 0.01 * $drivers} {
    error "port_register_arrival: $bare of $drivers drivers have no parasitics in $spef"
}

# Apply the block's functional constraints on the propagated tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Take the register that the flat interface tables count the budgets from,
# which the constraints chose in that session. The choice falls among many
# registers within a fraction of a ps of the mean, so a session of another
# tool may choose another one: name it here, and measure the one given.
set chosen [array names ::clock_arrival::chosen core_clk,*]
if {[llength $chosen] == 1} {
    puts "port_register_arrival: this session's constraints chose [get_full_name $::clock_arrival::chosen([lindex $chosen 0])]"
}
set name $::env(ABSTRACT_REFERENCE)
set pin [get_pins -quiet $name]
if {[llength $pin] != 1} {
    error "port_register_arrival: no pin $name, the flat tables' reference register"
}

# Read its early and late arrival of the rising edge
with_output_to_variable text [list report_arrival -digits 3 $pin]
if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "port_register_arrival: no rising arrival at $name in: $text"
}
set mean [mean_clock_arrival core_clk]
puts [format "port_register_arrival: %s at %s, early %.3f ps, late %.3f ps (registers' mean %.3f ps)" \
    $tag $name $early $late $mean]

set channel [open $record w]
puts $channel "pin $name"
puts $channel "early $early"
puts $channel "late $late"
puts $channel [format "mean %.3f" $mean]
close $channel
puts "port_register_arrival: $tag done"
