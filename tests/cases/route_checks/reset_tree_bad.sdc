# Function mode for reset_tree_bad.v
create_clock -name clk -period 8.333 [get_ports clk]
set_case_analysis 0 [get_ports scan_mode]
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
