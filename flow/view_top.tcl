# The block's raw timing view at a top level, at the boundary that the
# specification gives the block's ports: each input, the clock included,
# driven by a neighbour's BUFx4 and each output loaded as the constraints
# load it, with no derate and no uncertainty. Each port is timed against the
# clock's edge at the top's clock port, so that flow/derate_view.py can set
# each arc of the view to what flat timing of the block gives at that
# boundary.

source flow/settings/synthesis.tcl
set view $::env(VIEW_RAW)
set tag $::env(VIEW_TAG)
set platform_dir $::env(PLATFORM_DIR)
set record $::env(VIEW_TOP_RECORD)

foreach flavour $vt_flavours {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_*.lib*]] 0]
}
read_liberty $view
read_verilog scripts/abstract_top.v
link_design leeward_viu_top

source constraints/core_clock.sdc
source constraints/boundary.sdc
set_propagated_clock [get_clocks core_clk]
set_clock_uncertainty 0 [get_clocks core_clk]

set outputs [all_outputs]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} { lappend inputs $port }
}
set_output_delay 0 -clock core_clk $outputs
set_input_delay 0 -clock core_clk $inputs

# The clock's arrival at the block's clock pin
with_output_to_variable text { report_arrival -digits 4 [get_pins u_viu/clk] }
if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "view_top: no rising arrival at u_viu/clk in: $text"
}

set channel [open $record w]
puts $channel "# clock_pin_ps $early $late"
puts $channel "# port\tedge\tside\ttop_ps"
set count 0
foreach {ports from_to} [list $outputs to $inputs from] {
    foreach port $ports {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach side {max min} {
                set ends [find_timing_paths -${rf}_$from_to $port -path_delay $side]
                if {[llength $ends] != 1} continue
                set end [lindex $ends 0]
                set value [expr {$from_to eq "to" ? [$end data_arrival_time] : [$end slack]}]
                puts $channel [join [list $name $rf $side [format %.4f [expr {$value * 1e12}]]] \t]
                incr count
            }
        }
    }
}
close $channel
puts "view_top: $count port timings at the top level in $record"
