# East store port

set_output_delay {*}$outside -max 410 [get_ports {st_valid[*] st_addr[*] st_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {st_valid[*] st_addr[*] st_data[*]}]
