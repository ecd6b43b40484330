# Only clk is defined, so a run that expects hclk as well must fail
create_clock -name clk -period 8.333 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports clk]
