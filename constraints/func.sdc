# Functional mode

source constraints/core_clock.sdc
source constraints/boundary.sdc

# Count port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

source constraints/north.sdc
source constraints/west.sdc
source constraints/east.sdc
source constraints/south.sdc
source constraints/derate.sdc
