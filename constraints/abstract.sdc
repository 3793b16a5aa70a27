# Timing views of the block
#
# The clock and the derates of the functional mode, without port drivers,
# loads or budgets: a driving cell on the clock port would be counted into
# every arc of the view, and the top level sets its own drivers and loads.

source constraints/core_clock.sdc
source constraints/derate.sdc
