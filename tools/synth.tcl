# Leeward-VIU synthesis

source flow/settings/synthesis.tcl
set platform_dir $::env(PLATFORM_DIR)
set rtl_dir $::env(RTL_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

# Read the slow corner, macros last
set lib_dir $platform_dir/lib/NLDM
foreach flavour $vt_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/$macro_master.lib

# Read the technology and cell views for wire estimates
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef

# Keep every flop a plain rising-edge DFFHQN with a scan twin
set_dont_use $dont_use_cells

# Keep registers by name and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Read the design
read_rtl -top leeward_viu -parameter MUL_LANES=$mul_lanes [glob $rtl_dir/*.v]
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep every instantiated clock gate, also one whose enable is constant
set clock_gates [get_cells -hierarchical *.u_icg]
puts "synthesis: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

# Synthesize with the stages for the equivalence check
# The stages leave the netlist byte for byte as it is. Clearing their folder first keeps a stale stage out of the hints.
set stages_dir $results_dir/1_synth_stages
file delete -force $stages_dir
synthesize -stages $stages_dir
report_results

# Write the netlist and cell counts
write_netlist $results_dir/1_synth.v
report_cell_usage -flat > $reports_dir/synth_cells.txt
report_checks -path_count 20 > $reports_dir/synth_checks.txt

# Count cells by threshold flavour
set channel [open $reports_dir/synth_cells.txt]
set usage [read $channel]
close $channel
set flavour_counts [dict create L 0 R 0 SL 0]
set total 0
foreach line [split $usage \n] {
    if {[regexp {^\s*(\d+)\s+[\d.]+\s+(\S+)$} $line -> count cell] && $cell ne "cells"} {
        incr total $count
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} { dict incr flavour_counts $flavour $count }
    }
}
set standard [expr [join [dict values $flavour_counts] +]]
set slvt_share [expr {double([dict get $flavour_counts SL]) / $standard}]

# Write the counts
set channel [open $reports_dir/synth_counts.txt w]
puts $channel "mul_lanes $mul_lanes"
puts $channel "cells $total"
puts $channel "standard_cells $standard"
dict for {flavour count} $flavour_counts {
    puts $channel [format "vt_%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $standard}]]
}
close $channel
puts [format "synthesis: %d cells, %d standard, SLVT %.1f%%" $total $standard [expr {100 * $slvt_share}]]

# Stop when SLVT passes its share
if {$slvt_share > $slvt_share_max} {
    puts stderr [format "synthesis: SLVT share %.1f%% is over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
    exit 1
}
