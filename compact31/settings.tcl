# Layout settings of release 3.1, read by flow/settings.tcl after its own when the derivative is
# laid out again for its power goal (FLOW_SETTINGS_EXTRA). Release 3.0's settings come first and
# only what differs stands here (specification, section Release 3.1).

source compact/settings.tcl

# Wires as sign-off sees them
# The platform's figures give a via 2 ohms against the technology LEF's 20, which sign-off
# extracts with. A 2.3 mm kernel-tap net read a 1.51 ns slew at its far register in the flow and
# 3.21 ns in sign-off (r30). The stages estimate and extract with the LEF's figures, and estimate
# from the extraction rules (tools/hooks/extraction_forecast.tcl), so that the placement repair
# and the tree builder see the wires that sign-off will time.
set kit_via_resistance 1
set estimate_hook tools/hooks/extraction_forecast.tcl

# Route
# Design review R77's two places keep one to three tracks of global-route overflow in most trials
# whatever is changed (r30): the pocket's top, where the pocket's wires climb to the band between
# the via stack of a TopMetal1 stripe (x 863 to 867 um) and the first accumulator's halo (from
# x 881.84 um), and the row memories' inner corners at the centre gap. A 20% blockage in the
# channel, a 5% smaller hold-back on Metal4 and two-column vias under the stripes each moved the
# overflow without clearing it. Neither the stripes nor the macros move in this release, and
# detailed routing cleared up to three tracks in either place with no violation, so the route
# stage accepts three tracks in each place and none anywhere else.
set route_overflow_regions {{860.0 180.0 930.0 270.0 3} {1590.0 480.0 1830.0 500.0 3}}

# Clock tree
# The builder estimated clock wires as Metal4 while every later step times them with the
# platform's clock figures, and a tree balanced to 0.096 ns read 0.242 ns once the stage read its
# constraints again (r30). It now estimates them as the later steps do, which lets the repeaters
# stand 400 um apart (r26's T23, 0.87 mW less).
set cts_wire_layer ""
set cts_buffer_distance 400
# With the tree timed as routed, each SRAM is clocked from the first net up its branch that is at
# least 0.15 ns ahead of the register mean, because some leaves' parents already drive eight pins.
set sram_clock_lead 0.15

# ECO
# With the LEF's via resistance the flow's slews and loads match sign-off's within 3%, so the ECO
# repairs the nets that exceed a limit, with 5% for the nets that it routes again, instead of
# release 3.0's 40% on every net. It then gives setup slack beyond 0.05 ns back for power.
set eco_slew_margin 5
set eco_recover_power 100
set eco_recover_margin 0.05
