# Scan restitch by leaf clock net, after the clock tree
#
# The first stitch, after global placement, grouped flops by the clock nets
# that stood then: the clock itself or one clock gate's output. The tree then
# splits those nets into leaves, and a shift path between two leaves needs
# hold buffers when its capture flop takes the clock later than its launch
# flop. This stitch keeps the serpentine of bands and tiles, puts the flops of
# one leaf net together within a tile, and runs the leaves of a tile from the
# latest clock arrival to the earliest, so that a shift path that changes leaf
# within a tile captures no later than it launches. Only the tile boundaries
# and the chain ends change leaf the other way. The chains keep their count
# and their lengths, which differ by one flop at most.
#
# Sourced by the clock tree stage once the tree is timed. Needs $block,
# $results_dir and the scan settings.

proc restitch_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "scan restitch: no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc restitch_output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$iterm getInst] getName].[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

proc scan_restitch {block results_dir} {
    global scan_chains scan_tile_width

    # Time each register's clock pin; the netlist's names hold brackets, so
    # the pins come from the timer, not from a search by name
    set clock_pins {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        dict set clock_pins [get_full_name [$pin instance]] $pin
    }

    # Collect the scan flops with their places and leaf clock nets
    set flops {}
    set leaf_arrival {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf eq "NULL"} { error "scan restitch: [$inst getName] has no clock net" }
        set leaf_name [$leaf getName]
        if {![dict exists $leaf_arrival $leaf_name]} {
            set name [string map {\\ ""} [$inst getName]]
            if {![dict exists $clock_pins $name]} { error "scan restitch: the timer has no clock pin of [$inst getName]" }
            dict set leaf_arrival $leaf_name [restitch_arrival [dict get $clock_pins $name]]
        }
        lappend flops [list $inst $x $y $leaf_name]
    }
    set count [llength $flops]
    if {$count < $scan_chains} { error "scan restitch: $count scan flops for $scan_chains chains" }

    # Rank the leaves from the latest clock to the earliest
    set rank {}
    set index 0
    set pairs {}
    dict for {name time} $leaf_arrival { lappend pairs [list $name $time] }
    foreach pair [lsort -real -decreasing -index 1 $pairs] {
        dict set rank [lindex $pair 0] $index
        incr index
    }

    # Serpentine of bands, two chains to a band, each cut into tiles
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set tile_width [expr {int($scan_tile_width * $dbu)}]
    set bands [expr {$scan_chains / 2}]
    set band_height [expr {double([$die dy]) / $bands}]
    set tiles [expr {([$die dx] + $tile_width - 1) / $tile_width}]
    set ordered {}
    set changes 0
    set later 0
    set previous_time ""
    for {set band 0} {$band < $bands} {incr band} {
        set keyed {}
        foreach flop $flops {
            lassign $flop inst x y leaf
            if {min(int(($y - [$die yMin]) / $band_height), $bands - 1) != $band} continue
            set tile [expr {min(($x - [$die xMin]) / $tile_width, $tiles - 1)}]
            set tile_key [expr {$band % 2 ? $tiles - 1 - $tile : $tile}]
            lappend keyed [list $tile_key [dict get $rank $leaf] $y $x $flop]
        }
        # Within a leaf, flops run along y, alternating from leaf to leaf
        set keyed [lsort -integer -increasing -index 3 $keyed]
        set keyed [lsort -integer -increasing -index 2 $keyed]
        set keyed [lsort -integer -increasing -index 1 $keyed]
        set keyed [lsort -integer -increasing -index 0 $keyed]
        set run {}
        set previous_group ""
        set flip 0
        foreach entry $keyed {
            set group [lrange $entry 0 1]
            if {$group ne $previous_group && $run ne {}} {
                if {$flip} { set run [lreverse $run] }
                lappend ordered {*}$run
                set run {}
                set flip [expr {!$flip}]
                incr changes
            }
            set previous_group $group
            lappend run [lindex $entry 4]
        }
        if {$flip} { set run [lreverse $run] }
        lappend ordered {*}$run
    }
    if {[llength $ordered] != $count} { error "scan restitch: [llength $ordered] of $count flops ordered" }

    # Find each chain's head, through the buffers that placement put after
    # its scan_in port
    set heads {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan restitch: no net on scan_in\[$chain\]" }
        set net [$port getNet]
        while 1 {
            set sinks {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend sinks $iterm }
            }
            if {[llength $sinks] != 1} { error "scan restitch: scan_in\[$chain\] reaches [llength $sinks] pins on [$net getName]" }
            set sink [lindex $sinks 0]
            if {[[$sink getMTerm] getName] eq "SI"} break
            set inst [$sink getInst]
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                error "scan restitch: scan_in\[$chain\] reaches [$inst getName], not a buffer, an inverter or a scan input"
            }
            set net [[$inst findITerm Y] getNet]
        }
        lappend heads $net
    }

    # Find each chain's tail: the pin that takes the last flop's output on
    # the way to scan_out, through the buffers that the repairs put there
    set tails {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port [$block findBTerm "scan_out\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan restitch: no net on scan_out\[$chain\]" }
        set net [$port getNet]
        set tail $port
        while 1 {
            set drivers {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend drivers $iterm }
            }
            if {[llength $drivers] != 1} { error "scan restitch: [llength $drivers] drivers on [$net getName] before scan_out\[$chain\]" }
            set inst [[lindex $drivers 0] getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} break
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                error "scan restitch: scan_out\[$chain\] comes from [$inst getName], not a buffer, an inverter or a scan flop"
            }
            set tail [$inst findITerm A]
            set net [$tail getNet]
        }
        lappend tails $tail
    }

    # Free every scan input
    foreach flop $ordered {
        [[lindex $flop 0] findITerm SI] disconnect
    }

    # Cut the order into chains that differ by one flop at most, and thread them
    set base [expr {$count / $scan_chains}]
    set longer [expr {$count % $scan_chains}]
    set first 0
    set summary [open $results_dir/scan_chains.tsv w]
    set order [open $results_dir/scan_order.tsv w]
    puts $summary "chain\tscan_in\tscan_out\tlength\tinverted"
    puts $order "chain\tposition\tinstance"
    set adverse 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set length [expr {$base + ($chain < $longer)}]
        set members [lrange $ordered $first [expr {$first + $length - 1}]]
        incr first $length
        set previous [lindex $heads $chain]
        set previous_leaf ""
        set position 0
        foreach member $members {
            lassign $member inst x y leaf
            [$inst findITerm SI] connect $previous
            if {$previous_leaf ne "" && $leaf ne $previous_leaf &&
                [dict get $leaf_arrival $leaf] > [dict get $leaf_arrival $previous_leaf]} {
                incr adverse
            }
            set previous [restitch_output_net $block [$inst findITerm QN]]
            set previous_leaf $leaf
            puts $order "$chain\t$position\t[$inst getName]"
            incr position
        }
        set tail [lindex $tails $chain]
        $tail disconnect
        $tail connect $previous
        set inverted [expr {$length % 2}]
        puts $summary "$chain\tscan_in\[$chain\]\tscan_out\[$chain\]\t$length\t$inverted"
    }
    close $summary
    close $order

    # Remove the buffers and nets that only the old stitch read
    set idle 0
    set removed 0
    set nets [lmap flop $ordered { [[lindex $flop 0] findITerm QN] getNet }]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [llength [$net getBTerms]]} continue
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads} continue
            # a buffer left driving nothing goes, and its input net is looked at next
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm A] getNet]
                    odb::dbInst_destroy $inst
                    incr removed
                }
            }
            odb::dbNet_destroy $net
            incr idle
        }
        set nets $next
    }
    puts "scan restitch: $count flops on [dict size $leaf_arrival] leaf clock nets in $scan_chains chains,\
        $changes changes of tile or leaf along the order, $adverse shift paths to a later leaf, $idle idle nets and $removed idle buffers removed"
}
