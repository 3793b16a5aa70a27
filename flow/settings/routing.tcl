# Routing settings

set macro_pin_layer M4

# Global routing capacity given up on each layer for the detailed router
set layer_adjustments {M2 0.5 M3 0.3 M4-M7 0.15}
set congestion_iterations 50

# Repair on global routes and extracted wires, in ps. Hold is left to the
# repair on extracted wires (an empty margin skips it on global routes).
# Its margin of 1 ps covers the sign-off extraction, which reads hold at FF
# up to 0.6 ps worse than the flow's own.
set route_setup_margin 0
set route_hold_margin ""
set eco_hold_margin 1
set repair_rounds 3

# Detailed routing
set route_seconds 2400

# Fill after routing
set filler_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
