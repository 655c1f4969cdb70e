# INPUT DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {w_* n_*}]

# OUTPUT LOADS
set_load 3 [get_ports e_*]
set_load 10 [get_ports -filter "direction == output" n_*]
