# Layout settings of the 135 MHz grade, read by flow/settings.tcl after its own when the grade
# is built (FLOW_SETTINGS_EXTRA). Only what differs from release 1.0's layout stands here, each
# with the path or figure that asks for it.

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


# Placement by the router's congestion map
# Seven trial layouts of the grade left one to five gcell edges one track over the global route's
# adjusted capacity, with the release's placement and with 0.55 and 0.65 density, all around the
# centre of the middle band (x 1,560 to 1,870 um, y 490 to 610 um) where the window-select wires
# from the lanes meet. The placer's own congestion estimate did not see those edges. With the
# global router's map (-routability_use_grt) the placer swells the cells there and the global
# route has no overflow.
set place_options {-routability_use_grt}

# Port buffers at their pins
# In the first grade layouts the port buffering put the buffers of some scan and encoder ports
# 300 to 400 um inside, by their loads (scan_in[1] at 395 um), which gave those port nets up to
# 79 um2 of Metal3 in the abstract's antenna figures. The grade places each port buffer at its pin
# and locks it there.
set port_buffers_at_pins 1
