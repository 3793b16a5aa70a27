# North bundle link and status

set_input_delay {*}$outside -max 450 [get_ports {bnd_valid bnd_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bnd_valid bnd_data[*]}]

set_output_delay {*}$outside -max 360 [get_ports {bnd_ready sts_*}]
set_output_delay {*}$outside -min 0 [get_ports {bnd_ready sts_*}]
