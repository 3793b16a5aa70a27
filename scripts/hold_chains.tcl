# Chains of hold buffers, classed by the launch and capture of their worst hold path at ff
#
# A chain runs from a hold buffer whose input no hold buffer drives, through
# hold buffers in series, to one pin that is not a hold buffer's input; a
# buffer whose output fans out starts one chain for each such pin. Each chain
# is classed by the worst min path through its last buffer's output and its
# end pin, in mode func with the tree built and the sign-off's ff extraction.
#
# Classes, the first rule that holds: port_input (the path starts at an input
# port), macro_output (at a register macro), gated_branches (launch and
# capture registers hang on different branches of the tree, a branch being
# the first clock gate above a register's clock pin, or the root), shift_path
# (the path ends on a scan input), other.
#
# Writes, under HOLD_OUT: hold_chains.txt (the table and what the classes are
# made of), hold_chains.tsv (one line a chain, for a later run to compare) and
# hold_branches.tsv (each branch's gate, clock arrivals and spread). The slack
# without a chain is the path's slack less the chain's own delay: an estimate
# that leaves the wire in place. Fails on no hold buffers, parasitics that do
# not cover the database, or a chain with no path or no class.

source flow/settings/synthesis.tcl
source flow/settings/clock_tree.tcl
set database $::env(HOLD_DB)
set spef $::env(HOLD_SPEF)
set out_dir $::env(HOLD_OUT)
set platform_dir $::env(HOLD_PLATFORM)
set started [clock milliseconds]
puts "hold_chains: $database with $spef"

proc fail {message} {
    puts "hold_chains: FAIL, $message"
    exit 1
}

proc elapsed {} {
    format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# Read the ff views alone, one file a group as the flow does, and the database
foreach flavour $vt_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set views [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_FF_nldm_*.lib*]]
        if {![llength $views]} { fail "no ff view of $group $flavour in $platform_dir" }
        read_liberty [lindex $views 0]
    }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
read_db $database
set block [ord::get_db_block]

# Find the hold buffers: the repair names them hold<N>
set holds {}
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set ins {}
    set outs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { lappend outs $iterm } elseif {[$iterm isInputSignal]} { lappend ins $iterm }
    }
    if {[llength $ins] != 1 || [llength $outs] != 1} {
        fail "[$inst getName] ([[$inst getMaster] getName]) has [llength $ins] inputs and [llength $outs] outputs, not a buffer"
    }
    dict set holds [$inst getName] [list [lindex $ins 0] [lindex $outs 0]]
}
if {![dict size $holds]} { fail "no hold buffers (instances hold<N>) in $database" }
puts "hold_chains: [dict size $holds] hold buffers"

proc is_hold {inst} { dict exists $::holds [$inst getName] }

# Extracted wires of the sign-off, which must cover every net that drives a load
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set loaded 0
    if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name] && [set inst [$block findInst $inst_name]] ne "NULL"} {
        set net [[$inst findITerm $pin_name] getNet]
    } elseif {[set bterm [$block findBTerm $name]] ne "NULL"} {
        set net [$bterm getNet]
    } else {
        set net NULL
    }
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { set loaded 1 } }
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { set loaded 1 } }
    }
    if {$loaded} { lappend missing $name }
}
if {[llength $missing]} {
    fail "[llength $missing] loaded nets have no parasitics in $spef, e.g. [lrange $missing 0 2]; is it the extraction of this database?"
}

# Time mode func with the tree built, as the flow's last stages and the sign-off do
set ::clock_tree_built 1
read_sdc $clock_mode_constraints
set_propagated_clock [all_clocks]
puts "hold_chains: loaded in [elapsed]"

# Follow each chain from its first buffer to the pins it ends on
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend found $iterm } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm } }
    return $found
}
proc driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
# The timer's names carry no escapes
proc sta_name {name} { string map {\\ {}} $name }

proc pin_name {term} {
    if {[string match *dbBTerm* $term]} { return [$term getName] }
    return [[$term getInst] getName]/[[$term getMTerm] getName]
}

# Kind of a pin: D, SI or other
proc pin_kind {term} {
    if {[string match *dbBTerm* $term]} { return other }
    set name [[$term getMTerm] getName]
    if {[[[$term getInst] getMaster] isSequential] && $name in {D SI}} { return $name }
    return other
}

set chains {}
set used {}
dict for {name terms} $holds {
    lassign $terms in_term out_term
    set from [driver [$in_term getNet]]
    if {$from ne "" && [is_hold [$from getInst]]} continue
    set stack [list [list $name]]
    while {[llength $stack]} {
        set run [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set last [lindex $run end]
        dict set used $last 1
        set ends 0
        foreach term [sinks [[lindex [dict get $holds $last] 1] getNet]] {
            incr ends
            if {![string match *dbBTerm* $term] && [is_hold [$term getInst]]} {
                lappend stack [concat $run [list [[$term getInst] getName]]]
            } else {
                lappend chains [list $run $term]
            }
        }
        if {!$ends} { fail "hold buffer $last drives nothing" }
    }
}
if {[dict size $used] != [dict size $holds]} {
    fail "[expr {[dict size $holds] - [dict size $used]}] hold buffers lie on no chain from a first buffer (a loop of hold buffers?)"
}
puts "hold_chains: [llength $chains] chains from [llength [lsort -unique [lmap chain $chains { lindex $chain 0 0 }]]] first buffers"

# Branch of the tree that clocks an instance: the first clock gate above its
# clock pin, through buffers and inverters, or the root (with the trunk)
proc clock_term {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] && [get_property $pin is_register_clock]} { return $iterm }
    }
    # A clock gate's clock pin is no register clock to the timer
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] && [get_property $pin is_clock]} { return $iterm }
    }
    return ""
}
proc branch {inst} {
    set term [clock_term $inst]
    if {$term eq ""} { error "[$inst getName] ([[$inst getMaster] getName]) has no register clock pin" }
    set net [$term getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} { error "the clock of [$inst getName] is not connected" }
        if {[dict exists $::branch_of [$net getName]]} { return [dict get $::branch_of [$net getName]] }
        set from [driver $net]
        if {$from eq ""} {
            if {[llength [$net getBTerms]]} { set found root; break }
            error "the clock net [$net getName] of [$inst getName] has no driver"
        }
        set cell [$from getInst]
        set master [$cell getMaster]
        if {[string match ICG* [$master getName]]} { set found [$cell getName]; break }
        set ins {}
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend ins $iterm }
        }
        if {[$master isSequential] || [$master isBlock] || [llength $ins] != 1} {
            error "the clock of [$inst getName] passes [$cell getName] ([$master getName]), neither buffer, inverter nor clock gate"
        }
        set net [[lindex $ins 0] getNet]
    }
    if {![info exists found]} { error "the clock of [$inst getName] runs through more than 100 cells" }
    dict set ::branch_of [[$term getNet] getName] $found
    return $found
}
set branch_of {}

# Names with their indices left out, for the commonest patterns
proc pattern {name} {
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub -all {_[0-9]+_} $name {_*_} name
    return $name
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# Time each chain's worst hold path through its last buffer and its end pin
set classes {port_input macro_output gated_branches shift_path other}
set rows {}
set problems {}
set timed [clock milliseconds]
foreach chain $chains {
    lassign $chain run term
    set first [lindex $run 0]
    set last [lindex $run end]
    set end_pin [pin_name $term]
    set first_in [sta_name [pin_name [lindex [dict get $holds $first] 0]]]
    set last_out [sta_name [pin_name [lindex [dict get $holds $last] 1]]]
    set through [get_pins $last_out]
    if {[string match *dbBTerm* $term]} {
        set ends [list -to [get_ports $end_pin]]
    } else {
        set ends [list -through [get_pins $end_pin]]
    }
    set path_ends [find_timing_paths -path_delay min -through $through {*}$ends]
    if {![llength $path_ends]} {
        lappend problems "no hold path through $last_out to $end_pin"
        continue
    }
    set path_end [lindex $path_ends 0]
    set start_pin [get_property $path_end startpoint]
    set end_pin_sta [get_property $path_end endpoint]
    set start [get_full_name $start_pin]
    set endpoint [get_full_name $end_pin_sta]

    # Arrivals along the path, and the chain's own delay
    set arrivals {}
    foreach point [get_property $path_end points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    if {![dict exists $arrivals $first_in] || ![dict exists $arrivals $last_out]} {
        lappend problems "the path through $last_out to $end_pin misses $first_in"
        continue
    }
    set chain_delay [expr {[dict get $arrivals $last_out] - [dict get $arrivals $first_in]}]

    # Launch: an input port, a macro or a register, with the early clock
    # arrival at its clock pin, or at a port the data's own arrival
    set launch_kind ""
    set launch_branch -
    set capture_branch -
    set start_bterm [$block findBTerm $start]
    if {$start_bterm ne "NULL"} {
        if {[$start_bterm getIoType] ne "INPUT"} {
            lappend problems "$start, the start of the path through $last_out, is an output port"
            continue
        }
        set launch_kind port
        set launch_clock [dict get $arrivals $start]
    } else {
        set inst [sta::sta_to_db_inst [get_property $start_pin instance]]
        if {$inst eq "NULL"} { lappend problems "no instance for start point $start"; continue }
        if {[[$inst getMaster] isBlock]} {
            set launch_kind macro
        } elseif {[[$inst getMaster] isSequential]} {
            set launch_kind register
        } else {
            lappend problems "start point $start of the path through $last_out is neither port, macro nor register"
            continue
        }
        if {[catch {branch $inst} launch_branch]} { lappend problems $launch_branch; continue }
        set launch_clock [get_property [get_pins [pin_name [clock_term $inst]]] arrival_min_rise]
    }

    # Capture: a register (flop, macro or clock gate) or an output port, with
    # the late clock arrival; skew is net of the reconvergence credit
    set capture_kind [expr {[$block findBTerm $endpoint] ne "NULL" ? "port" : "register"}]
    set capture_pin other
    if {$capture_kind eq "register"} {
        set end_port [get_property [get_property $end_pin_sta liberty_port] name]
        set inst [sta::sta_to_db_inst [get_property $end_pin_sta instance]]
        if {$inst eq "NULL"} { lappend problems "no instance for end point $endpoint"; continue }
        if {[[$inst getMaster] isSequential] && $end_port in {D SI}} { set capture_pin $end_port }
        if {[catch {branch $inst} capture_branch]} { lappend problems $capture_branch; continue }
    }
    set capture_clock [ps [$path_end target_clk_arrival]]
    set crpr [ps [$path_end crpr]]
    set slack [ps [$path_end slack]]

    # Class, first rule that holds
    if {$launch_kind eq "port"} {
        set class port_input
    } elseif {$launch_kind eq "macro"} {
        set class macro_output
    } elseif {$capture_kind eq "register" && $launch_branch ne $capture_branch} {
        set class gated_branches
    } elseif {$capture_pin eq "SI"} {
        set class shift_path
    } else {
        set class other
    }
    lappend rows [dict create first $first last $last length [llength $run] end_pin [sta_name $end_pin] \
        end_kind [pin_kind $term] start $start endpoint $endpoint capture_pin $capture_pin class $class \
        slack $slack slack_without [format %.1f [expr {$slack - $chain_delay}]] \
        launch_branch [sta_name $launch_branch] capture_branch [sta_name $capture_branch] \
        launch_clock [format %.1f $launch_clock] capture_clock $capture_clock crpr $crpr \
        skew [format %.1f [expr {$capture_clock - $launch_clock + $crpr}]] \
        data_delay [format %.1f [expr {[ps [$path_end data_arrival_time]] - $launch_clock}]] \
        chain_delay [format %.1f $chain_delay] buffers $run]
}
set timed [expr {([clock milliseconds] - $timed) / 1000.0}]
puts [format "hold_chains: %d chains timed in %.1f s" [llength $chains] $timed]
if {[llength $problems]} {
    foreach problem [lrange $problems 0 9] { puts "hold_chains: $problem" }
    fail "[llength $problems] of [llength $chains] chains have no path or cannot be classed"
}

# Each chain, for a later run to compare
file mkdir $out_dir
set columns {first last length end_pin end_kind start endpoint capture_pin class slack slack_without
    launch_branch capture_branch launch_clock capture_clock crpr skew data_delay chain_delay}
set tsv [open $out_dir/hold_chains.tsv w]
puts $tsv [join {first_buffer last_buffer length end_pin end_pin_kind start_point end_point capture_pin class
    slack_ps slack_without_chain_ps launch_branch capture_branch launch_clock_ps capture_clock_ps crpr_ps skew_ps
    data_delay_ps chain_delay_ps} \t]
foreach row [lsort -command {apply {{a b} { string compare "[dict get $a first] [dict get $a end_pin]" "[dict get $b first] [dict get $b end_pin]" }}} $rows] {
    puts $tsv [join [lmap column $columns { dict get $row $column }] \t]
}
close $tsv

# Table by class: chains, distinct buffers, capture pins and worst slack
set table {}
set owner {}
foreach class $classes { dict set table $class [dict create count 0 buffers {} D 0 SI 0 other 0 worst {}] }
foreach row $rows {
    set class [dict get $row class]
    dict with table $class {
        incr count
        incr [dict get $row capture_pin]
        foreach buffer [dict get $row buffers] { dict set buffers $buffer 1 }
        if {$worst eq "" || [dict get $row slack] < $worst} { set worst [dict get $row slack] }
    }
    foreach buffer [dict get $row buffers] { dict set owner $buffer $class 1 }
}
set shared 0
dict for {buffer owners} $owner { if {[dict size $owners] > 1} { incr shared } }

set report [open $out_dir/hold_chains.txt w]
proc say {line} { puts $::report $line; puts "hold_chains: $line" }
say "database $database"
say "parasitics $spef, ff views only, mode func ($clock_mode_constraints) with the tree built"
say "[dict size $holds] hold buffers, [llength $chains] chains, timed in [format %.1f $timed] s"
say ""
say [format "%-15s %7s %8s %6s %6s %6s %11s" class chains buffers D SI other "worst (ps)"]
set total_chains 0
foreach class $classes {
    dict with table $class {
        incr total_chains $count
        say [format "%-15s %7d %8d %6d %6d %6d %11s" $class $count [dict size $buffers] $D $SI $other \
            [expr {$worst eq "" ? "-" : $worst}]]
    }
}
set worst_all [tcl::mathfunc::min {*}[lmap row $rows { dict get $row slack }]]
set capture_counts [lmap kind {D SI other} { llength [lsearch -all -exact [lmap row $rows { dict get $row capture_pin }] $kind] }]
say [format "%-15s %7d %8d %6d %6d %6d %11s" all $total_chains [dict size $owner] {*}$capture_counts $worst_all]
say "buffers on chains of two classes (counted in each): $shared"
set end_counts [lmap kind {D SI other} { llength [lsearch -all -exact [lmap row $rows { dict get $row end_kind }] $kind] }]
say "chains by the pin they end on: D [lindex $end_counts 0], SI [lindex $end_counts 1], other [lindex $end_counts 2]"

# What each class is made of: skew, the chains' delay, and the chains whose
# path would still meet hold without them (slack less the chain's delay, an
# estimate that leaves the wire in place)
proc median {values} {
    if {![llength $values]} { return - }
    set values [lsort -real $values]
    set n [llength $values]
    format %.1f [expr {($n % 2) ? [lindex $values [expr {$n / 2}]] : ([lindex $values [expr {$n / 2 - 1}]] + [lindex $values [expr {$n / 2}]]) / 2.0}]
}
say ""
say [format "%-15s %11s %11s %11s %11s %16s" class "skew (ps)" "launch (ps)" "capture" "chain (ps)" "met without"]
foreach class $classes {
    set picked {}
    foreach row $rows { if {[dict get $row class] eq $class} { lappend picked $row } }
    if {![llength $picked]} continue
    set met [llength [lsearch -all -inline -not -regexp [lmap row $picked { dict get $row slack_without }] {^-}]]
    say [format "%-15s %11s %11s %11s %11s %16s" $class [median [lmap row $picked { dict get $row skew }]] \
        [median [lmap row $picked { dict get $row launch_clock }]] [median [lmap row $picked { dict get $row capture_clock }]] \
        [median [lmap row $picked { dict get $row chain_delay }]] "$met of [llength $picked]"]
}
say "(medians; skew is the capture's late clock less the launch's early clock, net of the reconvergence credit)"

# The branch pairs of the gated_branches class
set pairs {}
foreach row $rows {
    if {[dict get $row class] ne "gated_branches"} continue
    dict lappend pairs "[dict get $row launch_branch] -> [dict get $row capture_branch]" [dict get $row skew]
}
say ""
say "gated_branches: commonest launch -> capture branches (chains, median skew in ps)"
set ranked [lsort -index 1 -integer -decreasing [lmap {pair skews} $pairs { list $pair [llength $skews] [median $skews] }]]
foreach entry [lrange $ranked 0 14] {
    lassign $entry pair count skew
    say [format "%6d %7s  %s" $count $skew $pair]
}

# The commonest start and end patterns of the other class
set patterns {}
foreach row $rows {
    if {[dict get $row class] ne "other"} continue
    dict incr patterns "[pattern [dict get $row start]] -> [pattern [dict get $row endpoint]]"
}
say ""
say "other: commonest start -> end patterns"
foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $patterns]] 0 19] {
    say [format "%6d  %s" $count $name]
}

# Branches of the tree: where each gate sits, when the clock reaches it and
# its registers, how far they spread, and the gated_branches chains at each
set dbu [$block getDbUnitsPerMicron]
set members {}
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    set term [clock_term $inst]
    if {$term eq ""} continue
    if {[catch {branch $inst} owner]} { fail $owner }
    set pin [get_pins [pin_name $term]]
    lassign [$inst getLocation] x y
    set entry [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    if {[string match ICG* [$master getName]]} {
        dict set gates [$inst getName] [concat $entry [list $owner]]
    } else {
        dict lappend members $owner $entry
    }
}
set launches {}
set captures {}
foreach row $rows {
    if {[dict get $row class] ne "gated_branches"} continue
    dict incr launches [dict get $row launch_branch]
    dict incr captures [dict get $row capture_branch]
}
set branch_rows {}
dict for {owner entries} $members {
    set name [sta_name $owner]
    set xs [lmap entry $entries { lindex $entry 0 }]
    set ys [lmap entry $entries { lindex $entry 1 }]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {[dict exists $gates $owner]} {
        lassign [dict get $gates $owner] gate_x gate_y gate_clock - parent
        set gate [list [format %.1f $gate_x] [format %.1f $gate_y] [format %.1f $gate_clock] [sta_name $parent] \
            [format %.1f [expr {hypot($gate_x - $centre_x, $gate_y - $centre_y)}]]]
    } else {
        set gate {- - - - -}
    }
    set early [lmap entry $entries { lindex $entry 2 }]
    lappend branch_rows [concat [list $name [llength $entries]] $gate [list \
        [median $early] [format %.1f [tcl::mathfunc::min {*}$early]] [format %.1f [tcl::mathfunc::max {*}$early]] \
        [median [lmap entry $entries { lindex $entry 3 }]] \
        [format %.0f [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
        [format %.0f [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] \
        [expr {[dict exists $launches $name] ? [dict get $launches $name] : 0}] \
        [expr {[dict exists $captures $name] ? [dict get $captures $name] : 0}]]]
}
set branch_rows [lsort -command {apply {{a b} {
    expr {[lindex $b end-1] + [lindex $b end] - [lindex $a end-1] - [lindex $a end]}
}}} [lsort -index 0 $branch_rows]]
set channel [open $out_dir/hold_branches.tsv w]
puts $channel [join {branch registers gate_x_um gate_y_um gate_clock_ps gate_branch gate_to_centre_um
    early_median_ps early_min_ps early_max_ps late_median_ps width_um height_um launches captures} \t]
foreach entry $branch_rows { puts $channel [join $entry \t] }
close $channel
say ""
say "branches with the most gated_branches chains (clock arrivals at ff, early unless named late)"
say [format "%-42s %5s %13s %6s %6s %11s %7s %9s %7s %7s" branch regs "gate at (um)" gate "->reg" "regs" "late" "spread" launch capture]
foreach entry [lrange $branch_rows 0 14] {
    lassign $entry name count gate_x gate_y gate_clock - distance median low high late width height launch capture
    say [format "%-42s %5d %13s %6s %6s %11s %7s %9s %7d %7d" $name $count \
        [expr {$gate_x eq "-" ? "-" : "$gate_x,$gate_y"}] $gate_clock $distance "$low..$high" $late \
        "${width}x$height" $launch $capture]
}
say "(gate: clock at the gate's pin; ->reg: gate to the registers' centre in um; regs: range of the registers' clock; spread: their box in um)"
close $report
if {$total_chains != [llength $chains]} { fail "$total_chains chains classed of [llength $chains]" }
puts "hold_chains: wrote $out_dir/hold_chains.txt, hold_chains.tsv and hold_branches.tsv in [elapsed]"
puts "hold_chains: done"
