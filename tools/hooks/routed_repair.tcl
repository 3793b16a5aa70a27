# Repair on extracted wires

# Repair hold and setup, routing and extracting each round's changes again
repair_routed_timing -rounds $repair_rounds -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_time_limit $route_seconds -top_routing_layer $top_signal_layer]
