# Extraction of the routed layout for the block views
#
# The views are timed on the same extraction as the sign-off run: the
# platform's extraction rules, and each via layer's resistance as the
# platform's RC settings give it (in kohm there, in ohm in the database).

set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set lef_dir $platform_dir/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef
read_def $results_dir/6_final.def

# Via resistances from the platform's RC settings
set channel [open $platform_dir/setRC.tcl]
set vias 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kohm]} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL" || $tech_layer eq ""} {
            error "extract_views: no via layer $layer in the technology"
        }
        $tech_layer setResistance [expr {$kohm * 1000.0}]
        incr vias
    } elseif {[string match "*-via*" $line]} {
        error "extract_views: cannot read '$line' of $platform_dir/setRC.tcl"
    }
}
close $channel
if {$vias < 8} {
    error "extract_views: $vias via resistances in $platform_dir/setRC.tcl, expected V1 to V8"
}
puts "extract_views: $vias via resistances set"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final_views.spef
puts "extract_views: wrote $results_dir/6_final_views.spef"
