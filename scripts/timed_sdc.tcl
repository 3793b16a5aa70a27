# Worst slack of one mode on the routed database, and its SDC as timed

source flow/settings/synthesis.tcl
set database $::env(SDC_DB)
set platform_dir $::env(SDC_PLATFORM)
set spef $::env(SDC_SPEF)
set constraints $::env(SDC_READ)
puts "timed_sdc: $constraints on $database"

# Read the cell and macro timing views of both corners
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
read_db $database

# Read the parasitics ahead of the constraints
# The port budgets take the reference register from the clock arrivals, so
# the tree must be timed on its extracted wires when the SDC is read.
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}

# Read the project's constraints as the finish stage does, or a written SDC alone
puts "timed_sdc: reading $constraints"
if {$::env(SDC_TREE)} {
    set ::clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]
} else {
    read_sdc $constraints
}

# Report the worst setup and hold slack at each corner
foreach corner {ss ff} {
    foreach side {max min} check {setup hold} {
        with_output_to_variable text [list report_checks -path_delay $side -corner $corner -format slack_only -digits 4]
        set worst ""
        foreach {line group slack} [regexp -all -inline -line {^(\S+)\s+(-?[0-9]+\.[0-9]+)$} $text] {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {$worst eq ""} { error "timed_sdc: no $check path at $corner" }
        puts [format "timed_sdc: slack %s %s %.4f" $corner $check $worst]
    }
}

# Write the constraints as timed
if {[info exists ::env(SDC_WRITE)] && $::env(SDC_WRITE) ne ""} {
    write_sdc -digits 6 $::env(SDC_WRITE)
    puts "timed_sdc: wrote $::env(SDC_WRITE)"
}
puts "timed_sdc: done"
