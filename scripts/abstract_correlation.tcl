# Block view at the top level, one corner a session

source flow/settings/synthesis.tcl
set view $::env(ABSTRACT_VIEW)
set tag $::env(ABSTRACT_CORNER)
set check $::env(ABSTRACT_CHECK)
set platform_dir $::env(ABSTRACT_PLATFORM)
set record $::env(ABSTRACT_RECORD)
set out_dir $::env(ABSTRACT_OUT)
set side [dict get {setup max hold min} $check]
puts "abstract_correlation: $check at $tag, $view"

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "abstract_correlation: FAIL, $text"
}

# Load the neighbours' buffers and the block's view
foreach flavour $vt_flavours {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_*.lib*]] 0]
}
read_liberty $view
read_verilog scripts/abstract_top.v
link_design leeward_viu_top

# Check that every top port reaches a pin of the view
set ports 0
foreach port [get_ports *] {
    incr ports
    set name [get_full_name $port]
    if {![llength [get_pins -quiet u_viu/$name]]} { fail "port $name has no pin in the view" }
}
puts "abstract_correlation: $ports ports on the view"

# Read the reference register's arrival, measured on the flat layout
set channel [open $record]
set reference [read $channel]
close $channel
foreach key {pin early late} {
    if {![regexp -line "^$key (\\S+)\$" $reference -> value]} { error "abstract_correlation: no $key in $record" }
    set $key $value
}
puts "abstract_correlation: neighbours clocked as $pin, early $early ps, late $late ps"

# Apply the core clock, drivers and loads of the block's own constraints
source constraints/core_clock.sdc
source constraints/boundary.sdc
set_propagated_clock [get_clocks core_clk]

# Clock the neighbours' registers like the block's reference register. The
# block counts its budgets from the clock arrival at one of its own registers,
# which the view hides, so that register's early and late arrival become the
# latency of this clock.
create_clock -name port_clk -period [get_property [get_clocks core_clk] period]
set_clock_latency -min $early [get_clocks port_clk]
set_clock_latency -max $late [get_clocks port_clk]

# Give it the core clock's uncertainty, taken from the core clock's own file
# because the timer cannot report a clock's uncertainty
set channel [open constraints/core_clock.sdc]
set lines [lsearch -all -inline [split [read $channel] \n] "set_clock_uncertainty *core_clk*"]
close $channel
if {[llength $lines] != 2} { error "abstract_correlation: expected a setup and a hold uncertainty in constraints/core_clock.sdc" }
foreach line $lines { eval [string map {core_clk port_clk} $line] }

# Apply the port budgets against it. No derates are set, so that the view is
# timed as it is delivered.
set outside [list -clock port_clk]
source constraints/north.sdc
source constraints/west.sdc
source constraints/east.sdc
source constraints/south.sdc
write_sdc -digits 3 $out_dir/top_$tag.sdc

# Group the ports as the flat interface tables do, each port in one list
set port_lists {
    north_in  {bnd_valid bnd_data[*]}
    west_in   {ld_valid ld_hart ld_reg[*] ld_data[*]}
    south_in  {rst_n scan_en scan_in[*]}
    north_out {bnd_ready sts_*}
    east_out  {st_valid[*] st_addr[*] st_data[*]}
    west_out  {ld_ready}
    south_out {scan_out[*]}
}
set listed {}
dict for {list patterns} $port_lists {
    foreach pattern $patterns {
        set found [get_ports -quiet $pattern]
        if {![llength $found]} { fail "port list $list: $pattern matches no port" }
        foreach port $found { dict lappend listed [get_full_name $port] $list }
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    if {![dict exists $listed $name]} { fail "port $name is in no port list" }
    if {[llength [dict get $listed $name]] > 1} { fail "port $name is in port lists [dict get $listed $name]" }
}
set groups {north_in west_in north_out east_out west_out south}
foreach group {north_in west_in} {
    group_path -name $group -from [get_ports [dict get $port_lists $group]]
}
foreach group {north_out east_out west_out} {
    group_path -name $group -to [get_ports [dict get $port_lists $group]]
}
group_path -name south -from [get_ports [dict get $port_lists south_in]]
group_path -name south -to [get_ports [dict get $port_lists south_out]]

# Write the worst slack and endpoints of each group
set table $out_dir/${check}_$tag.txt
set excerpts $out_dir/${check}_$tag.paths.txt
set channel [open $table w]
puts $channel [format "%-10s %9s %9s  %-24s %s" group "worst ps" endpoints "worst path start" "worst path end"]
foreach group $groups {
    set worst {}
    set count 0
    if {[sta::is_path_group_name $group]} {
        foreach end [find_timing_paths -path_delay $side -path_group $group -group_path_count 100000000 -endpoint_path_count 1] {
            incr count
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
            }
        }
    }
    if {!$count} {
        fail "$check: group $group has no paths"
        continue
    }
    lassign $worst slack start end
    puts $channel [format "%-10s %9.1f %9d  %-24s %s" $group $slack $count $start $end]
    puts [format "abstract_correlation: %-10s %7.1f ps over %d endpoints, %s to %s" $group $slack $count $start $end]
}
close $channel

# Fail on paths that no group took
foreach group [sta::path_group_names] {
    if {$group in $groups} continue
    set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 100000000 -endpoint_path_count 1]
    if {[llength $ends]} { fail "$check: [llength $ends] endpoints in no group (left in '$group')" }
}

# Write the worst path of each group
set channel [open $excerpts w]
puts $channel "Worst path of each group: $check at $tag, view $view\n"
close $channel
foreach group $groups {
    if {![sta::is_path_group_name $group]} continue
    set channel [open $excerpts a]
    puts $channel "==== $group"
    close $channel
    report_checks -path_delay $side -path_group $group -group_path_count 1 -format full_clock_expanded -fields {slew cap} -digits 1 >> $excerpts
}

if {[llength $failures]} {
    puts "abstract_correlation: $check $tag FAIL, [llength $failures] failures"
    exit 1
}
puts "abstract_correlation: $check $tag done"
