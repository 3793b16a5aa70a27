# Power feed points

source flow/settings/power_grid.tcl
read_db $::env(FEED_DB)
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]

# Collect the centre and width of each M8 and M9 strap of one net
proc strap_centres {block net_name layer_name units} {
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            if {$layer_name eq "M9"} {
                set low [$box xMin]
                set high [$box xMax]
            } else {
                set low [$box yMin]
                set high [$box yMax]
            }
            lappend centres [list [expr {($low + $high) / 2.0 / $units}] [expr {($high - $low) / double($units)}]]
        }
    }
    return [lsort -unique $centres]
}

# Centre the bump array on the core
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $units}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $units}]
set first_x [expr {$centre_x - ($bump_columns - 1) / 2.0 * $bump_pitch_x}]
set first_y [expr {$centre_y - ($bump_rows - 1) / 2.0 * $bump_pitch_y}]

# Feed each pad at every own-net M8 and M9 crossing that lies wholly under it
set half [expr {$bump_pad / 2.0 + 1e-6}]
set out [open $::env(FEED_OUT) w]
puts $out "\[power\]"
foreach {net parity} {VDD 0 VSS 1} {
    set m9 [strap_centres $block $net M9 $units]
    set m8 [strap_centres $block $net M8 $units]
    set lines {}
    set count 0
    for {set column 0} {$column < $bump_columns} {incr column} {
        for {set row 0} {$row < $bump_rows} {incr row} {
            if {($column + $row) % 2 != $parity} {
                continue
            }
            set x [expr {$first_x + $column * $bump_pitch_x}]
            set y [expr {$first_y + $row * $bump_pitch_y}]
            set points {}
            foreach strap_x $m9 {
                lassign $strap_x xs width_x
                if {abs($xs - $x) + $width_x / 2.0 > $half} {
                    continue
                }
                foreach strap_y $m8 {
                    lassign $strap_y ys width_y
                    if {abs($ys - $y) + $width_y / 2.0 <= $half} {
                        lappend points [format {["M9", %g, %g]} [expr {round($xs * 1000) / 1000.0}] [expr {round($ys * 1000) / 1000.0}]]
                    }
                }
            }
            if {[llength $points] == 0} {
                puts stderr "power feed: the $net pad at [format %.2f $x], [format %.2f $y] lands on no crossing"
                exit 1
            }
            incr count [llength $points]
            lappend lines "    [join $points {, }],  # pad at [format %.2f $x], [format %.2f $y]"
        }
    }
    puts $out "sources.$net = \["
    puts $out [join $lines "\n"]
    puts $out "\]"
    puts stderr "power feed: $net has [llength $lines] pads and $count points"
}
close $out
