# Netlist from a layout database

set database $::env(NETLIST_DB)
set netlist $::env(NETLIST_OUT)

# Read the database
if {![file exists $database]} {
    puts "write_netlist: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# Collect the cells that have no logic
# Taps, fillers and decaps carry no signal, so the netlist leaves them out.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend physical $master }
}

# Write the netlist
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "write_netlist: $netlist from $database, [llength [$block getInsts]] instances, without [join $physical {, }]"
