# A clock-path slew limit that the weak buffer of clock_slew_bad.v cannot meet
create_clock -name clk -period 8.333 [get_ports clk]
set_max_transition 0.05 -clock_path [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports clk]
