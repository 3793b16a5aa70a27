# Design load at the slow corner

source flow/settings/synthesis.tcl
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)

# Read the cell and macro timing views
foreach flavour $vt_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]
    }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib

# Read the previous stage's database, or else the layout views
if {[info exists input_db]} {
    read_db $results_dir/$input_db
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $vt_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$macro_master.lef
}

# Bar the cells that synthesis bars, scan flops aside once they are in
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]

# Set wire values, with the two supply-only layers that the platform leaves out
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# Time the reset's assertion through the synchronizer's clear arcs, which the
# timer skips by default, so that its bound to the gated outputs is repaired
set sta_preset_clear_arcs_enabled 1
