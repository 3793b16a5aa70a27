# Port drivers and loads

# Drive every input, the clock included, from a neighbour's output buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load each output with a neighbour's input register and a short wire
set_load 3 [all_outputs]
