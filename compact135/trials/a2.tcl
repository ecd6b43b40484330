# Attempt 2: attempt 1 with smaller roots behind the clock gates, the power recovery down to the
# flow's zero, and the band under the centre gap's east side and above the pocket's top filled to
# 60% at most

source compact135/trials/a1.tcl
set cts_gated_root_buffer sg13g2_buf_8
set eco_recover_margin 0.0
set band_blockages {{1570.0 390.0 1840.0 495.0 60} {895.0 240.0 945.0 330.0 60}}
