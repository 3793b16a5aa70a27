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
read_spef $results_dir/6_final.spef

set block [ord::get_db_block]
set view $results_dir/leeward_viu_$corner.lib
write_timing_model -library_name leeward_viu_$corner -cell_name [$block getName] $view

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
}
