# Deliberately broken input for checks/routed_paths.tcl: the function constraints with clk
# tightened to 5 ns, which the routed layout cannot meet
source constraints/func.sdc
create_clock -name clk -period 5.0 [get_ports clk]
set_propagated_clock [all_clocks]
