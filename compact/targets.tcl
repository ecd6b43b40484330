# Floorplan targets of the compact derivative (specification, section Compact derivative)
set target_utilization 0.622
set target_aspect 4.819
set target_die {0.0 0.0 3373.44 700.00}
set target_core {10.08 11.34 3363.36 687.96}
