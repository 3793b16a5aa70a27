# Power grid

set input_db 2_1_floorplan.odb
source flow/load.tcl
source flow/settings/power_grid.tcl

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, straps and the mesh, with the supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# Fit the M7 pitch to the core, nearest the planned pitch, so that a strap of
# each net lies at least 1 um inside the macros at both ends of each row. The
# end macros otherwise draw one net's current along the M6 straps alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set macro_width [expr {double([[[ord::get_db] findMaster $macro_master] getWidth]) / $dbu}]
set mesh_offset 1.0

proc mesh_fits {pitch} {
    global core_width macro_width mesh_offset mesh_m7_width
    set last [expr {$core_width - $mesh_m7_width / 2}]
    foreach start [list $mesh_offset [expr {$mesh_offset + $pitch / 2}]] {
        set west 0
        set east 0
        for {set x $start} {$x <= $last} {set x [expr {$x + $pitch}]} {
            if {$x >= 1.0 && $x <= $macro_width - 1.0} { incr west }
            if {$x >= $core_width - $macro_width + 1.0 && $x <= $core_width - 1.0} { incr east }
        }
        if {$west == 0 || $east == 0} { return 0 }
    }
    return 1
}

set m7_pitch ""
for {set step 0} {$step <= 50 && $m7_pitch eq ""} {incr step} {
    foreach sign {1 -1} {
        set pitch [expr {round(($mesh_pitch + $sign * $step * 0.02) * 100) / 100.0}]
        if {[mesh_fits $pitch]} {
            set m7_pitch $pitch
            break
        }
    }
}
if {$m7_pitch eq ""} {
    error "power grid: no M7 pitch within 1 um of $mesh_pitch um puts both nets over the end macros"
}
puts "power grid: core width $core_width um, M7 pitch $m7_pitch um"
add_pdn_stripe -grid core -layer M7 -width $mesh_m7_width -pitch $m7_pitch -offset $mesh_offset

# Interleave VDD and VSS evenly on M8 and M9. M9 starts at 1.0 so that its last strap still ends inside the core.
set top_mesh_spacing [expr {$top_mesh_pitch / 2 - $top_mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $top_mesh_width -spacing $top_mesh_spacing -pitch $top_mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_mesh_width -spacing $top_mesh_spacing -pitch $top_mesh_pitch -offset 1.0

# Connect the lower layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts to the deck's rules, which the default arrays break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap every macro on M5 down to its M4 supply pins
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results_dir/2_2_power_grid.odb
