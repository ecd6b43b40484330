# Layout settings of the 135 MHz grade, read by flow/settings.tcl after its own when the grade
# is built (FLOW_SETTINGS_EXTRA). Only what differs from release 1.0's layout stands here, each
# with the path or figure that asks for it.

# Constraints: the grade's, also for the checks that read them through these settings
set sdc_file [setting FLOW_SDC constraints/grade135/func.sdc]

# Pins: release 1.1's, shape for shape, so that the chip takes either grade's views unchanged
set pins_from_def grade135/pins.def

# SRAM clocks ahead of the register mean
# At 7.407 ns the 512x64 read (6.60 ns A_CLK to A_DOUT at the slow corner, 6.93 ns with 5% OCV)
# left +0.065 ns at placement with ideal clocks, where the release's one-buffer lead (0.13 to
# 0.26 ns in r08) is not enough once the tree's skew and OCV come in. Each SRAM is hung higher
# on its branch, at the first net at least 0.45 ns ahead of the register mean.
set sram_clock_lead 0.45
# On the routed layout at least 0.40 ns at the slow corner and at most 0.60 ns anywhere (the
# specification, section 135 MHz grade)
set sram_clock_lead_window {0.40 0.60}

# Repair aims above zero
# A trial route of the grade lost 0.65 ns of setup slack on the lanes' control fan-outs between
# the global-route estimate (+0.367 ns) and extraction (-0.285 ns), and the ECO's repair on the
# extracted layout left +0.064 ns. Each repair aims 0.1 ns above zero, so that the routed slack
# keeps a margin against sign-off's own extraction.
set setup_margin 0.1


# Placement by the router's congestion map, and the horizontal layers' share
# Trial layouts of the grade left one to five gcell edges one track over the global route's
# adjusted capacity, with the release's placement, at 0.55 and 0.65 density and with a deeper
# channel under the centre gap, all around the centre of the middle band (x 1,200 to 2,070 um,
# y 460 to 620 um), where the window-select wires from the lanes meet. The router found free
# tracks at every one, and the detailed route ended with no violation in every trial. The placer's
# own congestion estimate did not see those edges, so it takes the global router's map instead,
# and Metal3 and Metal5, which carry the band's horizontal traffic, hold back 10% of their tracks
# in place of 15%. Either alone still left an edge over in some trials; together the global route
# has no overflow.
set place_options {-routability_use_grt}
set route_adjustments {Metal1 0.3 Metal2 0.5 Metal3 0.10 Metal4 0.15 Metal5 0.10}

# Clock tree repeaters
# With repeaters every 160 um as in the release, the grade's routed tree reached 3.095 ns of
# insertion at the slow corner, over the 3.0 ns target, with 0.243 ns of skew; the trunk from the
# north pin to the far lanes took 17 to 19 buffer levels. Every 320 um its insertion fell to
# 2.380 ns but the routed skew rose to 0.316 ns, and every 240 um it was 0.272 ns. Every 200 um
# the routed tree came to 2.112 ns and 0.246 ns (r13).
set cts_buffer_distance 200

# Placement gate
# 5% of the grade's period (the specification, section Placement gates)
set target_worst_slack -0.37

# Port buffers at their pins
# In the first grade layouts the port buffering put the buffers of some scan and encoder ports
# 300 to 400 um inside, by their loads (scan_in[1] at 395 um), which gave those port nets up to
# 79 um2 of Metal3 in the abstract's antenna figures. The grade places each port buffer at its pin
# and locks it there.
set port_buffers_at_pins 1
