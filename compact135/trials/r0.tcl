# R0: attempt 1 with sg13g2_buf_8 at the roots behind the clock gates, and the route stage's
# acceptance of release 4.0

source compact135/trials/a1.tcl
set cts_gated_root_buffer sg13g2_buf_8
set route_overflow_regions {{860.0 180.0 930.0 270.0 4} {1590.0 480.0 1830.0 500.0 4}}
