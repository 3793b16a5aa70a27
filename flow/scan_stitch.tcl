# Scan stitch by location and clock net

set input_db 4_1_global_place.odb
source flow/load.tcl
source flow/settings/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Find the net of a port, making one where the netlist left it bare
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Find the net on an output pin, making one where it drives nothing
proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$iterm getInst] getName].[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Collect the scan flops with their places and clock nets. The clock net
# before the tree is the clock itself or one clock gate's output.
set flops {}
set clock_nets {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set clock_net [[[$inst findITerm CLK] getNet] getName]
    lappend flops [list $inst $x $y $clock_net]
    dict incr clock_nets $clock_net
}
set count [llength $flops]
if {$count < $scan_chains} { error "scan stitch: $count scan flops for $scan_chains chains" }
set rank {}
set index 0
foreach clock_net [lsort [dict keys $clock_nets]] {
    dict set rank $clock_net $index
    incr index
}

# Order them along a serpentine of horizontal bands, two chains to a band.
# Each band is cut into tiles. Within a tile the flops of one clock net
# follow each other, so that a shift path leaves a gated branch of the
# tree only once a tile: a path between two branches needs hold buffers
# about half the time, and one within a branch almost never.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set tile_width [expr {int($scan_tile_width * $dbu)}]
set bands [expr {$scan_chains / 2}]
set band_height [expr {double([$die dy]) / $bands}]
set tiles [expr {([$die dx] + $tile_width - 1) / $tile_width}]
set ordered {}
set changes 0
for {set band 0} {$band < $bands} {incr band} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y clock_net
        if {min(int(($y - [$die yMin]) / $band_height), $bands - 1) != $band} continue
        set tile [expr {min(($x - [$die xMin]) / $tile_width, $tiles - 1)}]
        # tiles run east in even bands and west in odd ones
        set tile_key [expr {$band % 2 ? $tiles - 1 - $tile : $tile}]
        # clock nets alternate their order from tile to tile, so a net that
        # ends one tile can start the next
        set net_key [dict get $rank $clock_net]
        if {$tile_key % 2} { set net_key [expr {-$net_key}] }
        lappend keyed [list $tile_key $net_key $y $x $flop]
    }
    # Within a net, flops run along y, alternating from net to net; the
    # sorts are stable, so the last one decides first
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
puts "scan stitch: [dict size $clock_nets] clock nets, [expr {$tiles * $bands}] tiles, $changes changes of tile or clock net along the order"

# Cut the order into chains that differ by one flop at most
set scan_en [port_net $block scan_en]
set base [expr {$count / $scan_chains}]
set longer [expr {$count % $scan_chains}]
set first 0
set summary [open $results_dir/scan_chains.tsv w]
set order [open $results_dir/scan_order.tsv w]
puts $summary "chain\tscan_in\tscan_out\tlength\tinverted"
puts $order "chain\tposition\tinstance"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $longer)}]
    set members [lrange $ordered $first [expr {$first + $length - 1}]]
    incr first $length

    # Thread scan_in through each flop's SI to the next
    set previous [port_net $block "scan_in\[$chain\]"]
    set position 0
    foreach member $members {
        set inst [lindex $member 0]
        foreach pin {SI SE} net [list $previous $scan_en] {
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect $net
        }
        set previous [output_net $block [$inst findITerm QN]]
        puts $order "$chain\t$position\t[$inst getName]"
        incr position
    }

    # Replace the tie that holds scan_out low with a buffer from the last flop
    set out_net [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
            error "scan stitch: scan_out\[$chain\] is driven by [$driver getName], not a tie"
        }
        odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $members end 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set inverted [expr {$length % 2}]
    puts $summary "$chain\tscan_in\[$chain\]\tscan_out\[$chain\]\t$length\t$inverted"
    puts "scan stitch: chain $chain has $length flops, [expr {$inverted ? "inverted" : "upright"}]"
}
close $summary
close $order

# Drive every clock gate's test enable from scan_en
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    $iterm disconnect
    $iterm connect $scan_en
    incr gates
}
puts "scan stitch: scan_en drives $count flops and $gates clock gates"

# Remove ties that hold nothing now
set idle {}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} { lappend idle $inst $net }
    }
}
foreach {inst net} $idle {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
puts "scan stitch: [expr {[llength $idle] / 2}] idle ties removed"
global_connect

write_db $results_dir/4_2_scan_stitch.odb
