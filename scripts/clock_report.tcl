# Macro clock lead and port register skew

source flow/settings/synthesis.tcl
source flow/settings/clock_tree.tcl
set database $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)
set platform_dir $::env(CLOCK_PLATFORM)
set lead_min [expr {[info exists ::env(CLOCK_LEAD_MIN)] ? $::env(CLOCK_LEAD_MIN) : $macro_lead_min}]
set tag [dict get {ss SS ff FF} $corner]
puts "clock_report: $corner, $database"

# Read one corner's views and the database
foreach flavour $vt_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*]] 0]
    }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
read_db $database
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

set block [ord::get_db_block]
set failures 0

# Refuse a clock that still reaches registers straight from its port
set clock_net [[$block findBTerm $clock_port] getNet]
set direct 0
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} { incr direct }
}
if {$direct || [llength [$clock_net getITerms]] == 0} {
    puts "clock_report: FAIL, $clock_port reaches $direct registers, clock gates or macros with no tree"
    exit 1
}

# Time the built tree, on extracted wires where the design is routed
set ::clock_tree_built 1
read_sdc $clock_mode_constraints
set_propagated_clock [all_clocks]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}
set clock [get_full_name [lindex [all_clocks] 0]]

# Take the middle of the early and late rising arrival at a pin
proc arrival {pin} {
    global clock
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        error "clock_report: no rising arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Collect register and macro clock arrivals, clock gates aside
set registers {}
foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [$pin instance]
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    dict set registers [get_full_name $cell] [arrival $pin]
}
set macro_arrivals {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $macro_clock_pins { lappend macro_arrivals [arrival [get_pins [$inst getName]/$name]] }
}
if {![dict size $registers] || [llength $macro_arrivals] != 2 * 16} {
    puts "clock_report: FAIL, [dict size $registers] registers and [llength $macro_arrivals] macro clock pins timed"
    exit 1
}
set register_mean [mean [dict values $registers]]
set macro_mean [mean $macro_arrivals]
set macro_worst [tcl::mathfunc::max {*}$macro_arrivals]
set lead_mean [expr {$register_mean - $macro_mean}]
set lead_worst [expr {$register_mean - $macro_worst}]

# Find the registers on port paths
# scan_en reaches every flop, so it is left to the spread of all registers.
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] "^($clock_port|rst_n|scan_en)\$"]
set port_cells {}
foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
}
set port_offsets {}
dict for {name time} $registers {
    if {[dict exists $port_cells $name]} { lappend port_offsets [expr {$time - $register_mean}] }
}
if {![llength $port_offsets]} {
    puts "clock_report: FAIL, no register on a port path"
    exit 1
}
set port_early [tcl::mathfunc::min {*}$port_offsets]
set port_late [tcl::mathfunc::max {*}$port_offsets]
set spread [expr {[tcl::mathfunc::max {*}[dict values $registers]] - [tcl::mathfunc::min {*}[dict values $registers]]}]

# Report the corner
puts [format "clock_report: %s registers %d, mean arrival %.1f ps, spread %.1f ps" $corner [dict size $registers] $register_mean $spread]
puts [format "clock_report: %s macro pins %d, mean %.1f ps, latest %.1f ps, spread %.1f ps" $corner [llength $macro_arrivals] \
    $macro_mean $macro_worst [expr {$macro_worst - [tcl::mathfunc::min {*}$macro_arrivals]}]]
puts [format "clock_report: %s macro lead %.1f ps over the mean pin, %.1f ps over the latest" $corner $lead_mean $lead_worst]
puts [format "clock_report: %s port registers %d, from %+.1f to %+.1f ps of the mean" $corner [llength $port_offsets] $port_early $port_late]

# Report the tree stage by stage
# Each cell that a clock net drives is put in a stage: the register tree's
# root, the macro branch's cells, the tree buffers by their depth below the
# root, the clock gates, and the registers and macro pins at the leaves. The
# wire is the arrival at a cell's clock input less its driver's output
# arrival; the cell is its output arrival less its input arrival.
proc clock_stage {inst level} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match macro_clock_* $name]} { return "macro branch [regsub {(_\d+)+$} $name {}]" }
    if {[string match clock_trunk* $name]} { return "trunk" }
    if {[string match $::clock_gate_pattern $master]} {
        if {[regexp {u_col\d+\W+u_cg_(read|write)\W} $name]} { return "macro clock gates" }
        return "clock gates"
    }
    if {$level < 0} { return "root" }
    return "tree buffers, level $level"
}
set stage_rows {}
set stage_order {}
proc stage_add {stage wire cell out} {
    global stage_rows stage_order
    if {![dict exists $stage_rows $stage]} {
        dict set stage_rows $stage {}
        lappend stage_order $stage
    }
    dict lappend stage_rows $stage [list $wire $cell $out]
}
proc walk_clock {net driver_arrival level} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set in_arrival [arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
        set wire [expr {$in_arrival - $driver_arrival}]
        set gate [string match $::clock_gate_pattern [$master getName]]
        if {[$master isBlock]} {
            stage_add "macro pins" $wire 0.0 $in_arrival
            continue
        }
        if {[$master isSequential] && !$gate} {
            stage_add "register clock pins" $wire 0.0 $in_arrival
            continue
        }
        # A clock gate's enable is data, not clock
        if {$gate && [[$iterm getMTerm] getName] ne "CLK"} continue
        set outputs {}
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend outputs $out }
        }
        if {[llength $outputs] != 1} {
            error "clock_report: clock cell [$inst getName] drives [llength $outputs] nets"
        }
        set out [lindex $outputs 0]
        set out_arrival [arrival [get_pins [$inst getName]/[[$out getMTerm] getName]]]
        set stage [clock_stage $inst $level]
        stage_add $stage $wire [expr {$out_arrival - $in_arrival}] $out_arrival
        set next $level
        if {$stage eq "root"} {
            set next 1
        } elseif {[string match "tree buffers*" $stage]} {
            incr next
        }
        walk_clock [$out getNet] $out_arrival $next
    }
}
walk_clock $clock_net 0.0 -1
puts [format "clock_report: %s stage %-32s %6s %8s %8s %8s" $corner "" cells "wire" "cell" "arrival"]
foreach stage $stage_order {
    set rows [dict get $stage_rows $stage]
    set wire [mean [lmap row $rows { lindex $row 0 }]]
    set cell [mean [lmap row $rows { lindex $row 1 }]]
    set out [mean [lmap row $rows { lindex $row 2 }]]
    puts [format "clock_report: %s stage %-32s %6d %8.1f %8.1f %8.1f" $corner $stage [llength $rows] $wire $cell $out]
}
set tree_buffers 0
foreach stage $stage_order {
    if {$stage in {"macro pins" "register clock pins" "clock gates" "macro clock gates"}} continue
    incr tree_buffers [llength [dict get $stage_rows $stage]]
}
puts [format "clock_report: %s clock buffers %d, clock gates %d, macro clock gates %d" $corner $tree_buffers \
    [expr {[dict exists $stage_rows "clock gates"] ? [llength [dict get $stage_rows "clock gates"]] : 0}] \
    [expr {[dict exists $stage_rows "macro clock gates"] ? [llength [dict get $stage_rows "macro clock gates"]] : 0}]]

# Hold the lead at ff to its floor
if {$corner eq "ff"} {
    set passed [expr {$lead_worst >= $lead_min}]
    puts [format "clock_report: %s, lead at ff %.1f ps against at least %.1f ps" [expr {$passed ? "PASS" : "FAIL"}] $lead_worst $lead_min]
    if {!$passed} { exit 1 }
}
puts "clock_report: $corner done"
