# Layout settings of the low-power build, read by flow/settings.tcl after its own when the build
# is laid out (FLOW_SETTINGS_EXTRA). Only what differs from release 1.0's layout stands here, each
# with the figure that asks for it.

# Pins: release 1.1's, shape for shape, from the same table as the 135 MHz grade, so that the chip
# takes the build's views in place of release 1.1's
set pins_from_def grade135/pins.def

# Port buffers at their pins
# Release 1.0's repair left rst_n's pin net reaching a buffer 613 um inside (design review, R32).
# As in the grade, each port buffer is placed at its pin and locked there.
set port_buffers_at_pins 1

# Placement by the router's congestion map, and the horizontal layers' share
# With release 1.0's placement settings the build's first layout left three gcell edges one track
# over the global route's adjusted capacity, at x 1,742 to 1,872 um and y 497 to 590 um, where the
# window-select wires from the lanes meet. This is the place and the cure of the 135 MHz grade
# (its settings give the trials). With the power patches in, the lane select logic packs more
# cells and pins around each lane's taps, and single gcell edges went one track over on Metal1 or
# Metal2 from one trial to the next (at x 1,810 um and at x 1,634 um, 0.1% of the die above 100%),
# each with free tracks left. Metal1 and Metal2 hold back 5% fewer tracks than in the release, and
# the layout routed with no overflow (r17).
set place_options {-routability_use_grt}
set route_adjustments {Metal1 0.25 Metal2 0.45 Metal3 0.10 Metal4 0.15 Metal5 0.10}

# Clock tree
# The tree draws 10.7 mW in release 1.1, and 5.4 mW of it in the 505 cells of its last level
# (r16). On the build's first layout, repeaters every 200 um in place of 160 um took the tree from
# 825 to 795 buffers and its insertion from 2.54 to 1.94 ns, and the clock class from 11.22 to
# 10.61 mW. Letting the builder use sg13g2_buf_2 as well took it to 10.47 mW with 0.10 ns of skew
# before routing (r17).
set cts_buffer_distance 200
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Placement density
# With the window file's select logic and the row-memory data gates in, the global route left
# Metal1 one track over at two gcell edges near x 1,810 um, y 560 to 620 um (109% of what
# detailed routing can fill there), among lane 2's select cells. A global placement density of
# 0.55 in place of 0.60 spreads them, and that layout routed with no overflow (r17).
set place_density 0.55
