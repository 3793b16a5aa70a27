# Timing margin by interface, one mode and one corner a session
#
# Puts every timed path into one interface group with group_path and writes,
# for each check asked, a table of the groups (worst slack, TNS, endpoints and
# the worst path's ends) and the worst path of each group. Fails when a group
# that should have paths has none, when a path is left in a group of the
# timer's own (an endpoint in no group), when two groups claim one path, or
# when a port is in no port list or in two.

source flow/settings/synthesis.tcl
set database $::env(INTERFACE_DB)
set spef $::env(INTERFACE_SPEF)
set corner $::env(INTERFACE_CORNER)
set mode $::env(INTERFACE_MODE)
set checks $::env(INTERFACE_CHECKS)
set platform_dir $::env(INTERFACE_PLATFORM)
set out_dir $::env(INTERFACE_OUT)
set signoff [expr {[info exists ::env(INTERFACE_SIGNOFF)] ? $::env(INTERFACE_SIGNOFF) : ""}]
set tag [dict get {ss SS ff FF} $corner]
set started [clock milliseconds]

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "interface_timing: FAIL, $text"
}
puts "interface_timing: $mode $corner ($checks), $database, $spef"

# Ports of each edge, as the budgets in constraints/{north,west,east,south}.sdc
# name them; the clock port is the only one left out. A test can replace the
# lists with INTERFACE_PORT_LISTS, a dict of the same form.
set port_lists {
    north_in  {bnd_valid bnd_data[*]}
    west_in   {ld_valid ld_hart ld_reg[*] ld_data[*]}
    south_in  {rst_n scan_en scan_in[*]}
    north_out {bnd_ready sts_*}
    east_out  {st_valid[*] st_addr[*] st_data[*]}
    west_out  {ld_ready}
    south_out {scan_out[*]}
}
if {[info exists ::env(INTERFACE_PORT_LISTS)]} { set port_lists $::env(INTERFACE_PORT_LISTS) }

# Groups in report order. The scan and reset ports of the south edge share one.
set groups {north_in west_in north_out east_out west_out south reg_to_macro macro_to_reg reg_to_reg clock_gating}
# Groups that may have no paths, as items "MODE CHECK GROUP": none so far, as
# every group has paths in both modes and both checks.
set may_be_empty {}
if {[info exists ::env(INTERFACE_MAY_BE_EMPTY)]} { set may_be_empty $::env(INTERFACE_MAY_BE_EMPTY) }

# One corner's views: setup at ss and hold at ff never share a session, since
# the clock arrivals that the port budgets count from would mix corners.
foreach flavour $vt_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*]] 0]
    }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
read_db $database
# The sign-off extraction, read ahead of the constraints so that the port
# budgets count from the clock arrivals on extracted wires. An extraction of
# another layout leaves most drivers bare, since read_spef keeps going.
proc unannotated {} {
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} { error "interface_timing: cannot read report_parasitic_annotation" }
    return $count
}
set drivers [unannotated]
read_spef $spef
set bare [unannotated]
puts "interface_timing: $bare of $drivers drivers without parasitics"
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set loaded [clock milliseconds]

# The register that the port budgets count from, as the constraints chose it
set reference none
if {[info exists ::outside] && [set at [lsearch -exact $::outside -reference_pin]] >= 0} {
    set reference [get_full_name [lindex $::outside [expr {$at + 1}]]]
}
puts "interface_timing: port budgets count from $reference"
if {$bare > 0.01 * $drivers} { fail "$bare of $drivers drivers have no parasitics in $spef: is it the extraction of this layout?" }

# Sort the cells that launch or capture
set block [ord::get_db_block]
set clock_ports [lsort -unique [lmap clock [all_clocks] { lmap pin [get_property $clock sources] { get_full_name $pin } }]]
set registers {}
set macros {}
set gates {}
foreach cell [all_registers] {
    set name [get_full_name $cell]
    if {[[[$block findInst $name] getMaster] isBlock]} { dict set macros $name 1 } else { dict set registers $name 1 }
}
foreach view [get_lib_cells */*] {
    if {![get_property $view is_clock_gate]} continue
    foreach cell [get_cells -quiet -filter "ref_name == [get_name $view]" *] {
        dict set gates [get_full_name $cell] 1
        dict unset registers [get_full_name $cell]
    }
}
puts [format "interface_timing: %d registers, %d macros, %d clock gates" [dict size $registers] [dict size $macros] [dict size $gates]]
if {![dict size $registers] || ![dict size $macros] || ![dict size $gates]} {
    fail "registers, macros or clock gates not found"
}

# Each port in exactly one list, and each pattern matching a port
set port_group {}
dict for {list patterns} $port_lists {
    foreach pattern $patterns {
        set found [get_ports -quiet $pattern]
        if {![llength $found]} { fail "port list $list: $pattern matches no port" }
        foreach port $found {
            set name [get_full_name $port]
            if {[dict exists $port_group $name]} {
                fail "port $name is in port lists [dict get $port_group $name] and $list"
            }
            dict set port_group $name $list
        }
    }
}
foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output inout}} continue
    set name [get_full_name $port]
    if {$name ni $clock_ports && ![dict exists $port_group $name]} { fail "port $name is in no port list" }
}

# Rows of the groups: a group, the start kind, the end kind.
# Start kinds are an input port list, reg or macro; end kinds an output port list,
# reg, macro (its input pins), gate (the clock gates' enable pins) or any.
set rows {
    north_in     north_in  any
    west_in      west_in   any
    south        south_in  any
    south        reg       south_out
    south        macro     south_out
    north_out    reg       north_out
    north_out    macro     north_out
    east_out     reg       east_out
    east_out     macro     east_out
    west_out     reg       west_out
    west_out     macro     west_out
    reg_to_macro reg       macro
    macro_to_reg macro     reg
    macro_to_reg macro     gate
    clock_gating reg       gate
    reg_to_reg   reg       reg
}
# Start kinds are disjoint (the port lists were checked above) and so are end
# kinds, so two rows claim the same paths only where both their starts and ends meet
foreach {g1 s1 e1} $rows {
    foreach {g2 s2 e2} $rows {
        if {$g1 eq $g2} continue
        if {$s1 eq $s2 && ($e1 eq $e2 || "any" in [list $e1 $e2])} { fail "groups $g1 and $g2 both take paths from $s1 to $e1/$e2" }
    }
}
proc objects {kind} {
    global port_lists registers macros gates
    switch -- $kind {
        reg { return [get_cells [dict keys $registers]] }
        macro { return [get_cells [dict keys $macros]] }
        gate { return [get_cells [dict keys $gates]] }
        default { return [get_ports -quiet [dict get $port_lists $kind]] }
    }
}
foreach {group start end} $rows {
    set from [objects $start]
    if {![llength $from]} continue
    if {$end eq "any"} {
        group_path -name $group -from $from
    } else {
        set to [objects $end]
        if {[llength $to]} { group_path -name $group -from $from -to $to }
    }
}

# The same rule on names, to check the timer's choice and to sort the sign-off's endpoints
proc kind_of {name} {
    global port_group registers macros gates
    if {[dict exists $port_group $name]} { return [dict get $port_group $name] }
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    foreach kind {registers macros gates} word {reg macro gate} {
        if {[dict exists [set $kind] $cell]} { return $word }
    }
    return other
}
proc group_of {start end} {
    global rows
    set from [kind_of $start]
    set to [kind_of $end]
    foreach {group s e} $rows {
        if {$s eq $from && ($e eq "any" || $e eq $to)} { return $group }
    }
    return "none ($from to $to)"
}

proc ps {seconds} { expr {$seconds * 1e12} }
# A difference to 0.1 ps, without a minus sign on zero
proc diff {a b} { format %+.1f [expr {round(($a - $b) * 10) / 10.0}] }
proc name {object} { get_full_name $object }

# Group sums from the worst path of each endpoint in each group
proc group_figures {side group} {
    set worst {}
    # An unknown group would take every path
    if {![sta::is_path_group_name $group]} { return {} }
    foreach end [find_timing_paths -path_delay $side -path_group $group -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [name [get_property $end endpoint]]
        set slack [ps [$end slack]]
        if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
            dict set worst $pin [list $slack [name [get_property $end startpoint]]]
        }
    }
    return $worst
}

proc read_signoff {side} {
    global signoff mode tag
    set file $signoff/$mode/$tag/sta.tsv
    if {$signoff eq "" || ![file exists $file]} { return {} }
    set worst {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} continue
        lassign [lrange $fields 4 6] slack end start
        set group [group_of $start $end]
        set slack [expr {$slack * 1000.0}]
        if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
            dict set worst $group [list $slack $start $end]
        }
    }
    close $channel
    dict set worst overall [list [tcl::mathfunc::min {*}[lmap {g v} $worst { lindex $v 0 }]]]
    return $worst
}

file mkdir $out_dir
foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set report $out_dir/${mode}_${check}_$tag.txt
    set excerpts $out_dir/${mode}_${check}_$tag.paths.txt
    set table {}
    set all_ends {}
    foreach group $groups {
        set worst [group_figures $side $group]
        set count [dict size $worst]
        set tns 0.0
        set low {}
        dict for {pin value} $worst {
            lassign $value slack start
            if {$slack < 0} { set tns [expr {$tns + $slack}] }
            if {$low eq "" || $slack < [lindex $low 0]} { set low [list $slack $start $pin] }
            dict lappend all_ends $pin $group
        }
        lappend table $group $count $tns $low
        if {!$count && [lsearch -exact $may_be_empty "$mode $check $group"] < 0} {
            fail "$mode $check: group $group has no paths"
        }
    }

    # Paths that no group took stay in the timer's own groups
    set loose 0
    foreach group [sta::path_group_names] {
        if {$group in $groups} continue
        set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 100000000 -endpoint_path_count 1]
        if {![llength $ends]} continue
        incr loose [llength $ends]
        set shown [lmap end [lrange $ends 0 9] { format "%s (from %s)" [name [get_property $end endpoint]] [name [get_property $end startpoint]] }]
        fail "$mode $check: [llength $ends] endpoints in no group (left in '$group'): [join $shown {, }]"
    }

    # The timer's group of each endpoint's worst path against the rule
    set all [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    set mismatches 0
    set timed {}
    foreach end $all {
        set pin [name [get_property $end endpoint]]
        dict set timed $pin 1
        set expected [group_of [name [get_property $end startpoint]] $pin]
        set actual [$end path_group_name]
        # An endpoint that the rule puts in no group is told of above and below
        if {$actual ne $expected && ![string match none* $expected] && [incr mismatches] <= 10} {
            fail "$mode $check: the worst path to $pin is in group '$actual', the rule says '$expected'"
        }
    }
    set missing [lmap pin [dict keys $timed] { if {[dict exists $all_ends $pin]} continue; set pin }]
    if {[llength $missing]} { fail "$mode $check: [llength $missing] timed endpoints in no group: [join [lrange $missing 0 9] {, }]" }
    set shared 0
    set pairs {}
    dict for {pin in} $all_ends {
        if {[llength $in] > 1} { incr shared; dict incr pairs [join [lsort $in] +] }
    }

    # The table, with the sign-off's worst of each group where it is given
    set theirs [read_signoff $side]
    set overall [worst_slack -$side]
    set lines {}
    lappend lines "Interface timing: mode $mode, $check at $tag"
    lappend lines "Layout $database"
    lappend lines "Parasitics $spef"
    lappend lines "Reference register $reference"
    lappend lines [format "Timed endpoints %d, in more than one group %d (paths from different kinds of start point), worst slack %.1f ps" \
        [dict size $timed] $shared $overall]
    if {$shared} { lappend lines "Endpoints in more than one group: [join [lmap {pair count} $pairs { format "%s %d" $pair $count }] {, }]" }
    if {[dict size $theirs]} {
        lappend lines [format "Sign-off ($signoff/$mode/$tag/sta.tsv): worst slack %.1f ps, ours %s ps against it" \
            [lindex [dict get $theirs overall] 0] [diff $overall [lindex [dict get $theirs overall] 0]]]
        lappend lines "Column sign-off: worst of the endpoints whose worst path, the one path a sign-off endpoint row keeps, falls in the group; - where none does"
    }
    lappend lines ""
    set header [format "%-13s %9s %10s %9s  %-52s %s" group "worst ps" "TNS ps" endpoints "worst path start" "worst path end"]
    if {[dict size $theirs]} { set header [format "%-13s %9s %10s %9s %9s %7s  %-52s %s" group "worst ps" "TNS ps" endpoints "sign-off" "diff" "worst path start" "worst path end"] }
    lappend lines $header
    lappend lines [string repeat - [string length $header]]
    foreach {group count tns low} $table {
        lassign $low slack start end
        set worst [expr {$count ? [format %.1f $slack] : "-"}]
        if {[dict size $theirs]} {
            set other "-"
            set diff "-"
            if {[dict exists $theirs $group]} {
                set other [format %.1f [lindex [dict get $theirs $group] 0]]
                if {$count} { set diff [diff $slack $other] }
            }
            lappend lines [format "%-13s %9s %10.1f %9d %9s %7s  %-52s %s" $group $worst $tns $count $other $diff $start $end]
        } else {
            lappend lines [format "%-13s %9s %10.1f %9d  %-52s %s" $group $worst $tns $count $start $end]
        }
    }

    # The macro input pins apart: write port (wclk) and read port (rclk)
    set pins {}
    set ends {}
    if {[sta::is_path_group_name reg_to_macro]} {
        set ends [find_timing_paths -path_delay $side -path_group reg_to_macro -group_path_count 100000000 -endpoint_path_count 1]
    }
    foreach end $ends {
        set pin [get_property $end endpoint]
        set bus [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
        set slack [ps [$end slack]]
        if {![dict exists $pins $bus] || $slack < [lindex [dict get $pins $bus] 0]} {
            dict set pins $bus [list $slack [name $pin] [name [get_property $end startpoint]]]
        }
    }
    lappend lines ""
    lappend lines "reg_to_macro by macro pin (write port wen_in, waddr_in, wdata_in, wmask_in on wclk; read port ren_in, raddr_in on rclk):"
    foreach bus [lsort [dict keys $pins]] {
        lassign [dict get $pins $bus] slack pin start
        lappend lines [format "  %-10s %9.1f ps  %s from %s" $bus $slack $pin $start]
    }
    set text [join $lines \n]
    set channel [open $report w]
    puts $channel $text
    close $channel
    puts $text

    # The worst path of each group, and of the macro write and read pins
    set channel [open $excerpts w]
    puts $channel "Worst path of each group: mode $mode, $check at $tag\n"
    close $channel
    foreach group $groups {
        if {![sta::is_path_group_name $group] || ![llength [find_timing_paths -path_delay $side -path_group $group -group_path_count 1]]} continue
        set channel [open $excerpts a]
        puts $channel "==== $group"
        close $channel
        report_checks -path_delay $side -path_group $group -group_path_count 1 -format full -digits 1 >> $excerpts
    }
    foreach port {write read} names {{wen_in waddr_in wdata_in wmask_in} {ren_in raddr_in}} {
        set worst {}
        foreach bus $names {
            if {[dict exists $pins $bus] && ($worst eq "" || [lindex [dict get $pins $bus] 0] < [lindex $worst 0])} {
                set worst [dict get $pins $bus]
            }
        }
        if {$worst eq ""} continue
        set channel [open $excerpts a]
        puts $channel "==== reg_to_macro, macro $port port"
        close $channel
        report_checks -path_delay $side -to [get_pins [lindex $worst 1]] -format full_clock_expanded -digits 1 >> $excerpts
    }
    puts "interface_timing: $mode $check $tag written to $report and $excerpts"
}

puts [format "interface_timing: loaded in %.1f s, reported in %.1f s" \
    [expr {($loaded - $started) / 1000.0}] [expr {([clock milliseconds] - $loaded) / 1000.0}]]
if {[llength $failures]} {
    puts "interface_timing: $mode $corner FAIL, [llength $failures] failures"
    exit 1
}
puts "interface_timing: $mode $corner done"
