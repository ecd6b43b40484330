# Probe: attempt 1 with sg13g2_buf_4 at the roots behind the clock gates

source compact135/trials/a1.tcl
set cts_gated_root_buffer sg13g2_buf_4
