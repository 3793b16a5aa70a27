# Scan flop swap

set input_db 2_2_power_grid.odb
source flow/load.tcl
source flow/settings/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Collect every DFFHQN but the reset synchronizer's
set flops {}
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regsub {^DFFHQNx(\d+)_} [[$inst getMaster] getName] {SDFHx\1_} twin]} continue
    if {[regexp "^$reset_synchronizer\\W" $name]} {
        lappend kept $name
        continue
    }
    lappend flops $inst $twin
}

# Rebuild each one on its twin, since the extra scan pins bar an in-place swap
foreach {inst twin} $flops {
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] "$name.scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
}
global_connect
puts "scan swap: [expr {[llength $flops] / 2}] flops swapped, [llength $kept] synchronizer flops kept"

# Report flops that no scan twin replaces
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
        puts "scan swap: [$inst getName] stays [$master getName]"
    }
}

write_db $results_dir/3_scan_swap.odb
