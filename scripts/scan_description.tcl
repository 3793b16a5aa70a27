# Scan description of the routed block

source flow/settings/scan.tcl
set database $::env(SCAN_DB)
set out $::env(SCAN_OUT)
set record $::env(SCAN_RECORD)

read_db $database
set block [ord::get_db_block]
set design [$block getName]
set failures {}
puts "scan_description: $design from $database"

# Name an instance as the netlist does, without the escapes of the database
proc plain {name} { string map {\\ {}} $name }

# Find the pins and output ports that a net reaches through buffers,
# inverters and clock gates, with the inverters and buffers on the way
proc reached {net inverters buffers} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|HB\d|INV|CKINV)} $master -> kind]} {
            set inverting [string match *INV $kind]
            set output [$inst findITerm Y]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            set inverting 0
            set output [$inst findITerm GCLK]
        } else {
            lappend found [list pin $iterm $inverters $buffers]
            continue
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend found {*}[reached [$output getNet] [expr {$inverters + $inverting}] \
                [expr {$buffers + !$inverting}]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm $inverters $buffers] }
    }
    return $found
}

# Find the net of a port
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return NULL }
    return [$bterm getNet]
}

# Collect the scan flops and clock gates
set scan_flops {}
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { dict set scan_flops [$inst getName] $master }
    if {[string match ICG* $master]} { incr gates }
}
puts "scan_description: [dict size $scan_flops] scan flops, $gates clock gates"

# Trace each chain from its scan_in through SI pins to its scan_out
# A stage's polarity is that of the value at its SI against the bit shifted
# in at scan_in. The flop captures that value and drives QN, which inverts.
set chains {}
set chained {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    set net [port_net $scan_in]
    if {$net eq "NULL"} {
        lappend failures "no port or net $scan_in"
        continue
    }
    set stages {}
    set inverted 0
    set inverters 0
    set buffers 0
    set ending ""
    set tail {0 0}
    while 1 {
        set next {}
        foreach entry [reached $net 0 0] {
            lassign $entry kind object
            if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI" && [dict exists $scan_flops [[$object getInst] getName]]} {
                lappend next $entry
            } elseif {$kind eq "port" && [regexp {^scan_out\[\d+\]$} [$object getName]]} {
                lappend next $entry
            }
        }
        if {[llength $next] != 1} {
            lappend failures "chain $chain reaches [llength $next] scan inputs or outputs after [llength $stages] flops"
            break
        }
        lassign [lindex $next 0] kind object path_inverters path_buffers
        incr inverters $path_inverters
        incr buffers $path_buffers
        set inverted [expr {($inverted + $path_inverters) % 2}]
        if {$kind eq "port"} {
            set tail [list $path_inverters $path_buffers]
            set ending [$object getName]
            if {$ending ne $scan_out} { lappend failures "chain $chain ends on $ending" }
            break
        }
        set inst [$object getInst]
        set name [$inst getName]
        if {[dict exists $chained $name]} {
            lappend failures "chain $chain comes back to $name"
            break
        }
        dict set chained $name $chain
        lappend stages [list [plain $name] [dict get $scan_flops $name] $inverted $path_inverters]
        set inverted [expr {!$inverted}]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend failures "chain $chain stops at [plain $name], whose QN is open"
            break
        }
    }
    dict set chains $chain [dict create scan_in $scan_in scan_out $ending stages $stages \
        inverters $inverters buffers $buffers inverted $inverted tail $tail]
    puts [format "scan_description: chain %2d: %d flops, %d inverters and %d buffers between them, %s at %s" \
        $chain [llength $stages] $inverters $buffers [expr {$inverted ? "inverted" : "upright"}] $ending]
}
set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
if {$unchained} { lappend failures "$unchained scan flops on no chain" }

# Check that scan_en reaches every SE pin upright
set enabled 0
set enable_errors 0
set net [port_net scan_en]
if {$net eq "NULL"} {
    lappend failures "no port or net scan_en"
} else {
    foreach entry [reached $net 0 0] {
        lassign $entry kind object path_inverters
        if {$kind ne "pin" || [[$object getMTerm] getName] ne "SE"} continue
        incr enabled
        if {$path_inverters % 2} { incr enable_errors }
    }
}
set expected [expr {[dict size $scan_flops] + $gates}]
puts "scan_description: scan_en reaches $enabled of $expected SE pins, $enable_errors of them inverted"
if {$enabled != $expected || $enable_errors} { lappend failures "scan_en reaches $enabled of $expected SE pins, $enable_errors inverted" }

# Check that clk reaches every scan flop's clock pin upright
set clocked 0
set clock_errors 0
set net [port_net clk]
if {$net eq "NULL"} {
    lappend failures "no port or net clk"
} else {
    foreach entry [reached $net 0 0] {
        lassign $entry kind object path_inverters
        if {$kind ne "pin" || [[$object getMTerm] getName] ne "CLK"} continue
        if {![dict exists $scan_flops [[$object getInst] getName]]} continue
        incr clocked
        if {$path_inverters % 2} { incr clock_errors }
    }
}
puts "scan_description: clk reaches $clocked of [dict size $scan_flops] scan flops, $clock_errors of them inverted"
if {$clocked != [dict size $scan_flops] || $clock_errors} {
    lappend failures "clk reaches $clocked of [dict size $scan_flops] scan flops, $clock_errors inverted"
}

# Write the tables in the stitch record's format
file mkdir $out
set summary [open $out/${design}_scan_chains.tsv w]
set order [open $out/${design}_scan_order.tsv w]
puts $summary "chain\tscan_in\tscan_out\tlength\tinverted"
puts $order "chain\tposition\tinstance"
dict for {chain entry} $chains {
    set stages [dict get $entry stages]
    puts $summary "$chain\t[dict get $entry scan_in]\t[dict get $entry scan_out]\t[llength $stages]\t[dict get $entry inverted]"
    set position 0
    foreach stage $stages {
        puts $order "$chain\t$position\t[lindex $stage 0]"
        incr position
    }
}
close $summary
close $order

# Write the readable description
set text [open $out/${design}_scan.txt w]
puts $text "Scan chains of $design"
puts $text ""
puts $text "Traced from the routed database [file tail $database] through the SI pins of"
puts $text "the scan flops. A polarity is that of a value against the bit shifted in at"
puts $text "scan_in: upright is the same value, inverted its complement. Each scan flop"
puts $text "(SDFH) captures SI and drives only QN, so every stage inverts."
puts $text ""
puts $text [format "%-14s %s" "shift clock" "clk, rising edge, reaches all [dict size $scan_flops] scan flops upright"]
puts $text [format "%-14s %s" "scan enable" "scan_en, active high (mode shift), reaches $enabled SE pins upright ([dict size $scan_flops] flops, $gates clock gates)"]
puts $text [format "%-14s %s" "chains" [dict size $chains]]
puts $text [format "%-14s %s" "scan flops" [dict size $scan_flops]]
puts $text ""
puts $text [format "%-6s %-13s %-13s %7s %10s %8s  %s" chain scan_in scan_out length inverters buffers "scan_out polarity"]
dict for {chain entry} $chains {
    puts $text [format "%-6s %-13s %-13s %7d %10d %8d  %s" $chain [dict get $entry scan_in] [dict get $entry scan_out] \
        [llength [dict get $entry stages]] [dict get $entry inverters] [dict get $entry buffers] \
        [expr {[dict get $entry inverted] ? "inverted" : "upright"}]]
}
puts $text ""
puts $text "Inverters and buffers count the cells between flops, and between the chain's"
puts $text "ports and its end flops. Each chain below lists its flops from scan_in to"
puts $text "scan_out, with the polarity at the flop's SI and the inverters just ahead of it."
dict for {chain entry} $chains {
    puts $text ""
    lassign [dict get $entry tail] tail_inverters tail_buffers
    puts $text "chain $chain: [dict get $entry scan_in] to [dict get $entry scan_out], [llength [dict get $entry stages]] flops,\
        then $tail_inverters inverters and $tail_buffers buffers to [dict get $entry scan_out]"
    puts $text [format "%8s  %-8s  %9s  %-20s  %s" position "SI" inverters cell instance]
    set position 0
    foreach stage [dict get $entry stages] {
        lassign $stage name master polarity path_inverters
        puts $text [format "%8d  %-8s  %9d  %-20s  %s" $position [expr {$polarity ? "inverted" : "upright"}] \
            $path_inverters $master $name]
        incr position
    }
}
close $text
puts "scan_description: wrote $out/${design}_scan.txt and the tables ${design}_scan_chains.tsv, ${design}_scan_order.tsv"

# Compare lengths and polarities with the stitch record
set compared 0
if {[catch {open $record} channel]} {
    lappend failures "no stitch record: $channel"
} else {
    set header [gets $channel]
    if {$header ne "chain\tscan_in\tscan_out\tlength\tinverted"} {
        lappend failures "stitch record $record has the header '$header'"
    }
    set recorded {}
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\d+)\t(\S+)\t(\S+)\t(\d+)\t([01])$} $line -> chain scan_in scan_out length inverted]} {
            lappend failures "stitch record line '$line' cannot be read"
            continue
        }
        dict set recorded $chain 1
        if {![dict exists $chains $chain]} {
            lappend failures "chain $chain of the record was not traced"
            continue
        }
        set entry [dict get $chains $chain]
        set traced [list [dict get $entry scan_in] [dict get $entry scan_out] [llength [dict get $entry stages]] [dict get $entry inverted]]
        if {$traced ne [list $scan_in $scan_out $length $inverted]} {
            lappend failures "chain $chain recorded $scan_in $scan_out $length flops, inverted $inverted; traced [join $traced { }]"
        }
        incr compared
    }
    close $channel
    dict for {chain entry} $chains {
        if {![dict exists $recorded $chain]} { lappend failures "chain $chain is missing from the record" }
    }
    puts "scan_description: $compared chains compared with the stitch record $record"
}

foreach failure $failures { puts "scan_description: FAIL, $failure" }
if {[llength $failures]} { exit 1 }
puts "scan_description: lengths and polarities of all $scan_chains chains match the stitch record"
puts "scan_description: done"
