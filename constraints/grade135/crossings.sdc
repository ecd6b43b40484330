# Reset input and clock crossings of the 135 MHz grade, shared by its modes

# Reset input
# rst_n is asserted asynchronously and released through the reset synchronizer (bypassed in
# test mode), so it has no clock at the pin and its paths are bounded from the pin instead.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no launching clock, so a hold check against either clock means nothing.
set_false_path -hold -from [get_ports rst_n]

# clk and hclk
# The clocks are asynchronous. Every crossing enters a two-flop synchronizer or is held data
# behind a handshake, so each direction is bounded to one clk period of wire and logic.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Same bound from hclk into the clk domain.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no fixed edge to check against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Same for hold from hclk into the clk domain.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
