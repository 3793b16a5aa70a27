# Floorplan and scan check

source flow/settings/synthesis.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl

# Read the database, or a DEF on the platform's views
set database $::env(CHECK_DB)
if {[file extension $database] eq ".def"} {
    set platform_dir $::env(CHECK_PLATFORM)
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $vt_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$macro_master.lef
    read_def $database
} else {
    read_db $database
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Print one item and count it if it fails
proc item {name passed detail} {
    global failures
    puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} { incr failures }
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc near {value target tolerance} {
    expr {abs($value - $target) <= $tolerance}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set left [microns [$core xMin]]
set bottom [microns [$core yMin]]
set right [microns [$core xMax]]
set top [microns [$core yMax]]
set width [expr {$right - $left}]
set height [expr {$top - $bottom}]
set middle [expr {($bottom + $top) / 2}]
puts "check: [$block getName], core [format %.3f $width] x [format %.3f $height] um"

# Check the frozen outline
item core [expr {[near $width $core_width 0.0005] && [near $height $core_height 0.0005]}] \
    [format "%.3f x %.3f um, frozen %.3f x %.3f um" $width $height $core_width $core_height]
set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
set die_target_width [expr {$core_width + 2 * $core_margin}]
set die_target_height [expr {$core_height + 2 * $core_margin}]
item die [expr {[near $die_width $die_target_width 0.0005] && [near $die_height $die_target_height 0.0005]}] \
    [format "%.3f x %.3f um (%.1f um2), frozen %.3f x %.3f um" $die_width $die_height \
        [expr {$die_width * $die_height}] $die_target_width $die_target_height]

# Size the synthesized netlist as the floorplan did, each flop at its scan twin
set netlist_area -1
if {![catch {open $::env(CHECK_NETLIST)} channel]} {
    set netlist_area 0.0
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*(\w+_ASAP7_75t_\w+|\w+regfile\w*)\s+\S+\s*\($} $line -> name]} continue
        regsub {^DFFHQNx(\d+)_} $name {SDFHx\1_} name
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            puts "check: netlist cell $name has no view"
            set netlist_area -1
            break
        }
        set netlist_area [expr {$netlist_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    close $channel
}

# Sum the placed cells, taps and fillers aside
set placed_area 0.0
set flavour_counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr flavour_counts $flavour }
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {$width * $height}]
set netlist_utilization [expr {$netlist_area / $core_area}]
set placed_utilization [expr {$placed_area / $core_area}]
if {$netlist_area > 0} {
    item utilization [expr {$netlist_utilization <= $utilization_limit}] \
        [format "netlist with scan %.2f%%, bound %.0f%%, placed %.1f%%" \
            [expr {100 * $netlist_utilization}] [expr {100 * $utilization_limit}] [expr {100 * $placed_utilization}]]
} else {
    item utilization 0 "no readable netlist at $::env(CHECK_NETLIST)"
}

# Check the threshold mix
set standard [expr [join [dict values $flavour_counts] +]]
set slvt_share [expr {double([dict get $flavour_counts SL]) / $standard}]
item vt_mix [expr {$slvt_share <= $slvt_share_max}] \
    [format "SLVT %.1f%% of %d cells, at most %.0f%%" [expr {100 * $slvt_share}] $standard [expr {100 * $slvt_share_max}]]

# Collect the macros by bank and column
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    if {![regexp $macro_pattern [$inst getName] -> bank column]} {
        item macro_names 0 "[$inst getName] names no bank and column"
        continue
    }
    dict set macros $bank $column $inst
}
set count 0
dict for {bank columns} $macros { incr count [dict size $columns] }
item macro_count [expr {$count == 16}] "$count of 16"

# Check rows, columns, orientation and channels
set column_width [expr {$width / $macro_columns}]
set row_errors {}
set orientation_errors {}
set channels {}
dict for {bank columns} $macros {
    set half [expr {$bank / 2}]
    set parity [expr {$bank % 2}]
    dict for {column inst} $columns {
        set name [$inst getName]
        set box [$inst getBBox]
        set x0 [microns [$box xMin]]
        set y0 [microns [$box yMin]]
        set y1 [microns [$box yMax]]
        set column_left [expr {$left + $column * $column_width}]
        set expected_x [expr {$parity ? $column_left + $column_width - [microns [$box getDX]] : $column_left}]
        if {$half == 0 && ![near $y0 $bottom 0.001]} { lappend row_errors "$name not flush south" }
        if {$half == 1 && ![near $y1 $top 0.001]} { lappend row_errors "$name not flush north" }
        if {![near $x0 $expected_x 0.001]} { lappend row_errors [format "%s at x %.3f, not %.3f" $name $x0 $expected_x] }

        set expected [expr {$parity ? "R0" : "MY"}]
        if {[$inst getOrient] ne $expected} { lappend orientation_errors "$name is [$inst getOrient], not $expected" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend orientation_errors "$name is not fixed" }

        set partner_bank [expr {$bank + 1}]
        if {!$parity && [dict exists $macros $partner_bank $column]} {
            set partner [dict get $macros $partner_bank $column]
            lappend channels [expr {[microns [[$partner getBBox] xMin]] - [microns [$box xMax]]}]
        }
    }
}
item macro_rows [expr {![llength $row_errors]}] \
    [expr {[llength $row_errors] ? [join $row_errors "; "] : "banks 0 and 1 flush south, 2 and 3 flush north, four columns each"}]
item macro_orientation [expr {![llength $orientation_errors]}] \
    [expr {[llength $orientation_errors] ? [join $orientation_errors "; "] : "even banks MY (pins east), odd banks R0 (pins west), all fixed"}]

set channel_target [expr {$width / 4 - 16.72}]
set channel_errors {}
foreach channel $channels {
    if {![near $channel $channel_target 0.001]} { lappend channel_errors [format %.3f $channel] }
}
item channel_width [expr {[llength $channels] == 8 && ![llength $channel_errors]}] \
    [format "%d channels, target W/4 - 16.72 = %.3f um%s" [llength $channels] $channel_target \
        [expr {[llength $channel_errors] ? ", off: $channel_errors" : ""}]]

# Check that no row or cell enters a macro's keep-out
set intruders {}
set keepouts {}
dict for {bank columns} $macros {
    dict for {column inst} $columns {
        set box [$inst getBBox]
        lappend keepouts [list [$inst getName] \
            [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
            [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]]
    }
}
proc overlaps {box keepout} {
    lassign $keepout name x0 y0 x1 y1
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
        if {[overlaps $box $keepout]} { lappend intruders "row [$row getName] in [lindex $keepout 0]" }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        if {[overlaps $box $keepout]} { lappend intruders "[$inst getName] in [lindex $keepout 0]" }
    }
}
item keepouts [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders], first [lindex $intruders 0]" : \
        [format "no row or cell within %.2f um (x) and %.2f um (y) of a macro" $macro_halo_x $macro_halo_y]}]

# Check rows in every channel, for hold buffers beside the macro pins
set bare {}
foreach channel_column {0 1 2 3} {
    foreach half {0 1} {
        set x0 [expr {round(($left + $channel_column * $column_width + 8.36) * $dbu)}]
        set x1 [expr {round(($left + ($channel_column + 1) * $column_width - 8.36) * $dbu)}]
        set y [expr {round(($half ? $top - 14 : $bottom + 14) * $dbu)}]
        set found 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] < $x1 && [$box xMax] > $x0} { set found 1 }
        }
        if {!$found} { lappend bare "column $channel_column half $half" }
    }
}
item channel_rows [expr {![llength $bare]}] [expr {[llength $bare] ? "no rows in $bare" : "rows in all eight channels"}]

# Check each port's edge, band and stretch
set mouths {}
foreach channel {1 2} {
    lappend mouths [list [expr {$left + $channel * $column_width + 8.36}] [expr {$left + ($channel + 1) * $column_width - 8.36}]]
}
proc in_mouth {x} {
    global mouths
    foreach mouth $mouths { if {$x >= [lindex $mouth 0] && $x <= [lindex $mouth 1]} { return 1 } }
    return 0
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : \
        [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
    set band [expr {$y < $middle ? 0 : 1}]
    set bit -1
    regexp {\[(\d+)\]$} $name -> bit
    switch -regexp -- $name {
        {^ld_data\[} { set ok [expr {$edge eq "west" && $band == ($bit >= 256)}] }
        {^ld_}       { set ok [expr {$edge eq "west"}] }
        {^st_data\[} { set ok [expr {$edge eq "east" && $band == ($bit >= 256)}] }
        {^st_addr\[} { set ok [expr {$edge eq "east" && $band == ($bit >= 12)}] }
        {^st_}       { set ok [expr {$edge eq "east" && ($bit < 0 || $band == $bit)}] }
        {^(bnd_|sts_)} { set ok [expr {$edge eq "north" && [in_mouth $x]}] }
        {^(clk|rst_n|scan_)} { set ok [expr {$edge eq "south" && [in_mouth $x]}] }
        default      { set ok 0 }
    }
    if {!$ok} { lappend misplaced "$name on $edge at ([format %.2f $x], [format %.2f $y])" }
    incr counted
}
item pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] of $counted misplaced, first [lindex $misplaced 0]" : \
        "$counted ports on their edges, bands and channel mouths"}]

# Check pin and wire layers against the top signal layer
set top_level [[[$db getTech] findLayer $top_signal_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
                lappend high "pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend high "special wire of [$net getName] on [$layer getName]" }
        }
    }
}

# Check the routed signal wires and vias too, where the design is routed
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > $top_level} {
            lappend high "wire of [$net getName] on [$layer getName]"
            break
        }
    }
}
set scope [expr {$routed ? "signal pin, special wire or wire of $routed routed nets" : "signal pin or special wire, not routed"}]
set settings_ok [expr {[regexp {^M\d+-(M\d+)$} $signal_layers -> highest] && $highest eq $top_signal_layer && $top_signal_layer eq "M7"}]
item routing_layers [expr {$settings_ok && ![llength $high]}] \
    [expr {[llength $high] ? "[llength $high] above $top_signal_layer, first [lindex $high 0]" : \
        "signals $signal_layers, no $scope above $top_signal_layer"}]

# Find what a net reaches through buffers and inverters, with its polarity, by the kit's cell names
proc reached {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] -> kind]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[reached [$output getNet] [expr {$inverted ^ [string match *INV $kind]}]]
                }
            }
        } else {
            lappend found [list pin $iterm $inverted]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm $inverted] }
    }
    return $found
}

# Trace each chain from its scan_in through SI pins to a scan_out
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] $inst }
}
set chained {}
set lengths {}
set polarities {}
set chain_errors {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_errors "scan_in\[$chain\] missing"
        continue
    }
    set net [$bterm getNet]
    set inverted 0
    set length 0
    set last ""
    while 1 {
        set next [lmap entry [reached $net $inverted] {
            lassign $entry kind object polarity
            if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} { set entry } \
            elseif {$kind eq "port" && [string match scan_out* [$object getName]]} { set entry } \
            else { continue }
        }]
        if {[llength $next] != 1} {
            lappend chain_errors "chain $chain branches or stops after $length flops"
            break
        }
        lassign [lindex $next 0] kind object polarity
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} { lappend chain_errors "chain $chain ends on [$object getName]" }
            break
        }
        set inst [$object getInst]
        if {[dict exists $chained [$inst getName]]} {
            lappend chain_errors "chain $chain loops at [$inst getName]"
            break
        }
        dict set chained [$inst getName] $chain
        set last [$inst getName]
        incr length
        set net [[$inst findITerm QN] getNet]
        set inverted [expr {!$polarity}]
        if {$net eq "NULL"} {
            lappend chain_errors "chain $chain stops at $last"
            break
        }
    }
    lappend lengths $length
    lappend polarities $polarity
    if {[regexp "^$reset_synchronizer\\W" $last]} { lappend chain_errors "chain $chain ends on the synchronizer flop $last" }
}
set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
item scan_chains [expr {[llength $lengths] == $scan_chains && ![llength $chain_errors] && !$unchained}] \
    [expr {[llength $chain_errors] ? [join $chain_errors "; "] : \
        "$scan_chains chains hold all [dict size $scan_flops] scan flops, $unchained left over"}]
item scan_balance [expr {$longest - $shortest <= 1}] "lengths $shortest to $longest"

# Check that no synchronizer flop is a scan flop or in a chain
set synchronizer_flops {}
foreach inst [$block getInsts] {
    if {[regexp "^$reset_synchronizer\\W" [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend synchronizer_flops "[$inst getName] [[$inst getMaster] getName]"
    }
}
set scanned [lsearch -all -inline $synchronizer_flops {* SDF*}]
item scan_synchronizer [expr {[llength $synchronizer_flops] == 2 && ![llength $scanned]}] \
    "[llength $synchronizer_flops] synchronizer flops, [llength $scanned] of them in a chain"

# Compare the chains with the record that the scan test reads
set record_errors {}
if {[catch {open $::env(CHECK_CHAINS)} channel]} {
    lappend record_errors "no record: $channel"
} else {
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] chain scan_in scan_out length inverted
        if {$length != [lindex $lengths $chain] || $inverted != [lindex $polarities $chain]} {
            lappend record_errors "chain $chain recorded $length/$inverted, traced [lindex $lengths $chain]/[lindex $polarities $chain]"
        }
    }
    close $channel
}
item scan_record [expr {![llength $record_errors]}] \
    [expr {[llength $record_errors] ? [join $record_errors "; "] : "lengths and inversions match the stitch record"}]

# Check that scan_en reaches every SE pin upright
set enabled 0
set enable_errors {}
foreach entry [reached [[$block findBTerm scan_en] getNet] 0] {
    lassign $entry kind object polarity
    if {$kind ne "pin" || [[$object getMTerm] getName] ne "SE"} continue
    if {$polarity} { lappend enable_errors "[[$object getInst] getName] inverted" }
    incr enabled
}
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { incr gates }
}
set expected [expr {[dict size $scan_flops] + $gates}]
item scan_enable [expr {$enabled == $expected && ![llength $enable_errors]}] \
    "scan_en reaches $enabled of $expected SE pins ([dict size $scan_flops] flops, $gates clock gates)[expr {[llength $enable_errors] ? ", [lindex $enable_errors 0]" : ""}]"

puts "check: $failures failed"
exit [expr {$failures > 0}]
