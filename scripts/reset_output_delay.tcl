# Reset assertion delay to the gated outputs
#
# rst_n clears the synchronizer asynchronously, and the synchronized reset
# gates bnd_ready, ld_ready and st_valid after their registers. Timing does
# not pass through a flop's clear arc by default, so the arcs are enabled
# here, and the delay from rst_n falling to each output falling is reported
# at ss on the sign-off extraction. D is the largest of them.

source flow/settings/synthesis.tcl
set database $::env(RESET_DB)
set spef $::env(RESET_SPEF)
set platform_dir $::env(RESET_PLATFORM)
set outputs {bnd_ready ld_ready st_valid[0] st_valid[1]}
puts "reset_output_delay: $database, $spef"

# Read the ss views and the layout
foreach flavour $vt_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]] 0]
    }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
read_db $database

# Check that the extraction belongs to this layout
proc unannotated {} {
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} { error "reset_output_delay: cannot read report_parasitic_annotation" }
    return $count
}
set drivers [unannotated]
read_spef $spef
set bare [unannotated]
if {$bare > 0.01 * $drivers} {
    puts "reset_output_delay: FAIL, $bare of $drivers drivers have no parasitics in $spef"
    exit 1
}

# Time the clear arcs under the func constraints
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set sta_preset_clear_arcs_enabled 1

# Cut the bound for the fault test
if {[info exists ::env(RESET_BOUND)]} {
    set_max_delay -ignore_clock_latency $::env(RESET_BOUND) -from [get_ports rst_n]
}

# Report each output's path from the falling reset, against the bound of
# one core period less the output budget
set worst 0.0
set failed 0
foreach port $outputs {
    with_output_to_variable text {
        report_checks -fall_from [get_ports rst_n] -fall_to [get_ports $port] -path_delay max -digits 1
    }
    puts $text
    if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival] || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        puts "reset_output_delay: FAIL, no constrained path from rst_n falling to $port falling"
        exit 1
    }
    puts [format "reset_output_delay: rst_n fall to %s fall %.1f ps, slack %.1f ps" $port $arrival $slack]
    set worst [expr {max($worst, $arrival)}]
    if {$slack < 0} { set failed 1 }
}
puts [format "reset_output_delay: D = %.1f ps at ss" $worst]
if {$failed} {
    puts "reset_output_delay: FAIL, an output misses its bound"
    exit 1
}
puts "reset_output_delay: PASS"
