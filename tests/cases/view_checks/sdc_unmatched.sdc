# A hand-off SDC with a port that the netlist lacks and a reference register that was renamed
create_clock -name clk -period 8.333 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_output_delay 3.3000 -clock [get_clocks {clk}] -max [get_ports {q q_n}]
set_input_delay 3.3000 -clock [get_clocks {clk}] -max -reference_pin [get_pins {data_q/CLK}] [get_ports {d}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -reference_pin [get_pins {data_q_reg/CLK}] [get_ports {d}]
