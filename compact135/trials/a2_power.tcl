# Attempt 2's power measures alone: smaller roots behind the clock gates and the power recovery
# down to the flow's zero, on attempt 1

source compact135/trials/a1.tcl
set cts_gated_root_buffer sg13g2_buf_8
set eco_recover_margin 0.0
