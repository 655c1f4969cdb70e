# CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# CLOCK DRIVER
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
