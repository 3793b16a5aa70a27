# Scan shift mode

source constraints/shift_clock.sdc

# Hold scan_en high, since this mode only shifts the chains
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc

# Count port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]

source constraints/north.sdc
source constraints/west.sdc
source constraints/east.sdc
source constraints/south.sdc
source constraints/derate.sdc
