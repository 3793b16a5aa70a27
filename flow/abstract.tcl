# Block views for the top level: a Liberty timing view at one corner, and the
# LEF abstract
#
# One corner a run: with both corners loaded, the fast view would take the
# slow corner's clock-to-output delays and hide hold misses at the top level.

source flow/settings/synthesis.tcl
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
set tags {ss SS ff FF}
if {![dict exists $tags $corner]} {
    error "abstract: unknown corner '$corner'"
}
set tag [dict get $tags $corner]

foreach flavour $vt_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set views [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*]]
        read_liberty [lindex $views 0]
    }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
read_db $results_dir/6_final.odb

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

set ::clock_tree_built 1
read_sdc constraints/abstract.sdc
set_propagated_clock [all_clocks]
read_spef $results_dir/6_final_views.spef

# Put the project's own title line on a written view, in the view's comment syntax
proc mark_generated {path comment} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    if {[string match "*generated-by*" [lindex $lines 0]]} { set lines [lrange $lines 1 end] }
    set channel [open $path w]
    puts -nonewline $channel [join [concat [list $comment] $lines] "\n"]
    close $channel
}

set block [ord::get_db_block]
set view $results_dir/leeward_viu_$corner.lib
set raw $results_dir/leeward_viu_$corner.underated.lib
write_timing_model -library_name leeward_viu_$corner -cell_name [$block getName] $raw

# The model writer takes the derates off while it times the clock-to-output
# arcs and the clock tree paths, so those arcs come out underated, while the
# setup and hold arcs of the inputs carry them; and a view at a top level
# meets a lumped pin where flat timing meets the block's wires. So time every
# port three ways: at the view's own conditions, derated and underated, which
# checks what the writer gave; flat, at the boundary that the constraints
# give the ports, derated and against the register from which the port
# budgets count; and the raw view at a top level at that same boundary.
# flow/derate_view.py then sets each arc to give flat timing's figure at the
# top level, and derates what the arc adds for slew and load.
set outputs [get_ports -quiet [all_outputs]]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} { lappend inputs $port }
}
set_clock_uncertainty 0 [get_clocks core_clk]

# For each port, edge and side (max or min path): the data arrival at an
# output, or the slack from an input launched at the clock's edge, and the
# credit of the common clock path, in ps
proc port_timing {outputs inputs} {
    set timing [dict create]
    foreach {ports from_to} [list $outputs to $inputs from] {
        foreach port $ports {
            set name [get_full_name $port]
            foreach rf {rise fall} {
                foreach side {max min} {
                    set ends [find_timing_paths -${rf}_$from_to $port -path_delay $side]
                    if {[llength $ends] != 1} continue
                    set end [lindex $ends 0]
                    set value [expr {$from_to eq "to" ? [$end data_arrival_time] : [$end slack]}]
                    dict set timing $name,$rf,$side [list [expr {$value * 1e12}] [expr {[$end check_crpr] * 1e12}]]
                }
            }
        }
    }
    return $timing
}

# Against the clock's edge alone, so that the worst output path is the
# latest or the earliest arrival, as the writer takes it
set_output_delay 0 -clock core_clk $outputs
set_input_delay 0 -clock core_clk $inputs
set derated [port_timing $outputs $inputs]
unset_timing_derate
set underated [port_timing $outputs $inputs]

# The register from which the port budgets count, chosen as the functional
# constraints choose it: with the port drivers and loads, before the derates
source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set reference [get_full_name [lindex $outside [expr {[lsearch -exact $outside -reference_pin] + 1}]]]
source constraints/derate.sdc

# Flat timing of each port at the boundary that the constraints give it,
# derated, against that register as the port budgets count: the arrival at
# each output less the credit of the clock path that its register shares
# with that register, and the slack from each input launched at that
# register's clock arrival
unset_output_delay $outputs
unset_input_delay $inputs
set_output_delay 0 {*}$outside $outputs
set_input_delay 0 {*}$outside $inputs
set flat [port_timing $outputs $inputs]
with_output_to_variable text [list report_arrival -digits 4 [get_pins $reference]]
if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> reference_early reference_late]} {
    error "abstract: no rising arrival at $reference in: $text"
}

set measured $results_dir/leeward_viu_$corner.ports.tsv
set channel [open $measured w]
puts $channel "# reference $reference"
puts $channel "# reference_ps $reference_early $reference_late"
puts $channel "# period_ps [expr {[get_property [get_clocks core_clk] period]}]"
puts $channel "# port\tedge\tside\tderated_ps\tunderated_ps\tflat_ps\tflat_credit_ps"
foreach key [lsort [dict keys $derated]] {
    foreach table {underated flat} {
        if {![dict exists [set $table] $key]} {
            close $channel
            error "abstract: $key timed derated at the view's conditions but not $table"
        }
    }
    lassign [dict get $derated $key] value
    lassign [dict get $underated $key] plain
    lassign [dict get $flat $key] boundary credit
    puts $channel [join [concat [split $key ,] [lmap x [list $value $plain $boundary $credit] { format %.4f $x }]] \t]
}
close $channel
puts "abstract: [dict size $derated] port timings, flat timing against $reference, in $measured"

# The raw view at a top level, at the same boundary
set top_record $results_dir/leeward_viu_$corner.top.tsv
set ::env(VIEW_RAW) $raw
set ::env(VIEW_TAG) $tag
set ::env(VIEW_TOP_RECORD) $top_record
exec {*}$::env(VIEW_TIMER) flow/view_top.tcl >@ stdout 2>@ stderr
puts "abstract: top-level timing of the raw view in $top_record"

# Derate the arcs: the clock-to-output arcs by the arrivals above, and the
# clock tree paths by the cell and net derates of constraints/derate.sdc
exec python3 flow/derate_view.py --raw $raw --ports $measured --top $top_record --late 1.05 --early 0.95 \
    --derates constraints/derate.sdc --out $view >@ stdout 2>@ stderr
mark_generated $view "/* Generated by flow/abstract.tcl and flow/derate_view.py from the routed layout at corner $tag (make abstracts); clock-to-output arcs derated against the clock path shared with $reference as in flat timing; do not edit */"

# Every port of the block must stand in the view as a pin or a bus
set channel [open $view]
set text [read $channel]
close $channel
set missing {}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} base
    if {![regexp "pin\\(\"?[string map {[ \\[ ] \\]} $name]\"?\\)" $text]
        && ![regexp "bus\\(\"?$base\"?\\)" $text]} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    error "abstract: [llength $missing] ports missing from $view: [lrange $missing 0 9]"
}
puts "abstract: $view holds all $ports signal ports"

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results_dir/leeward_viu.lef
    mark_generated $results_dir/leeward_viu.lef "# Generated by flow/abstract.tcl from the routed layout (make abstracts); do not edit"
}
