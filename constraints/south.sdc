# South reset and scan

# Bound the reset's assertion to one core period, to the synchronizer and through
# it to the gated ready and valid outputs. It is asynchronous, so its release is
# timed inside the synchronizer and the port has no hold check.
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan enable, with room for its buffer tree to every flop and clock gate. It
# stays free in func, so that the flow times and repairs the shift paths too.
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Scan chain ends
set_input_delay {*}$outside -max 410 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 410 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
