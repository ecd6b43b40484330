# Drivers, loads and derates shared by the modes of the 135 MHz grade (as the release's)

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# The kit's Liberty counts capacitance in pF
set_load 0.020 [all_outputs]

set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
