# West load port

set_input_delay {*}$outside -max 410 [get_ports {ld_valid ld_hart ld_reg[*] ld_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ld_valid ld_hart ld_reg[*] ld_data[*]}]

set_output_delay {*}$outside -max 410 [get_ports ld_ready]
set_output_delay {*}$outside -min 0 [get_ports ld_ready]
