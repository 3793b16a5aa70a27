# Design load at the slow and fast corners

source flow/settings/synthesis.tcl
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)

# Read the cell and macro timing views, setup at ss and hold at ff
# Read one file a group: the platform's two SIMPLE RVT FF names hold one library.
define_corners ss ff
foreach corner {ss ff} tag {SS FF} {
    foreach flavour $vt_flavours {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set views [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*]]
            read_liberty -corner $corner [lindex $views 0]
        }
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro_master.lib
}

read_db $results_dir/$input_db

# Bar the cells that synthesis bars, scan flops aside once they are in
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]

# Set wire values, with the two supply-only layers that the platform leaves out
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# Time the reset's assertion through the synchronizer's clear arcs, which the
# timer skips by default, so that its bound to the gated outputs is repaired
set sta_preset_clear_arcs_enabled 1
