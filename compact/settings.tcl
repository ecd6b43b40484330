# Layout settings of the compact derivative, read by flow/settings.tcl after its own when the
# derivative is laid out (FLOW_SETTINGS_EXTRA). The derivative is the low-power build in a lower
# outline, so that build's settings come first and only what differs stands here.

source lp/settings.tcl

# Outline of the chip's next revision: the same width, 700 um high. The starting utilization is
# what the outline gives the scan netlist (specification, section Compact derivative).
set die_height 700.00
set aspect 4.819
set utilization 0.622

# Core margin
# With release 1.4's 30.24 um the band between the macro rows was 234.70 um, and the first trial
# (r26) left 3,491 tracks of global-route overflow in it, 2,890 of them horizontal, where the row
# and accumulator read data and the lanes' window selects cross it. No ring uses the margin, so
# it is cut to 10.08 um and the macro rows move out to the core's edges, which gives the band
# 40 um more.
set core_margin 10.08

# Pins: release 1.1's on the north and south edges at their x positions, the west pins where they
# were, and the east pins in their order over the lower band (compact/pins.py)
set pins_from_def compact/pins.def

# Slices and the west pocket's mouth (compact/slices.tcl)
set pocket_mouth {740.0 150.0 910.0 320.0}
set pocket_mouth_density 40

# Clock tree
# In the 700 um outline the tree builder took the clk tree to 24 to 26 levels and 3.41 to 3.53 ns
# of latency with repeaters every 200 um, over the 3.0 ns insertion target (r26). With 300 um it
# built 14 to 16 levels and 2.16 to 2.27 ns at the same skew (111.5 against 104.7 ps, on the first
# trial's placement). The tree builder's skew bound is in CP_CTS_ARGS (tools/tools.mk).
set cts_buffer_distance 300

# Layers' share
# With the margin and the pocket mouth in, 6 to 33 tracks of global-route overflow were left, one
# track at a time, wherever the pocket's wires and the centre gap's meet the band, and moving the
# placement density or a blockage's edge only moved them (r26). Detailed routing of such a layout
# (6 tracks over) had no violation left after its first pass, so the global router holds back more
# than the detailed router needs. Every layer but Metal2, whose pins and vias crowd it, holds back
# 5% fewer tracks than in the low-power build. With Metal3 and Metal5 alone, 2 tracks were left,
# one on Metal1 under the row memories' inner corner and one on Metal4 at the pocket's mouth.
set route_adjustments {Metal1 0.20 Metal2 0.45 Metal3 0.05 Metal4 0.10 Metal5 0.05}

# ECO
# Sign-off's extraction read slews up to 49% above the router's on the first routed layout (a
# lane 0 fetch register's data, 2.578 against 1.731 ns, over its 2.507 ns limit, and an
# accumulator input behind a hold delay cell). The ECO repairs slew and capacitance to 60% of
# each limit.
set eco_slew_margin 40

# Spares
# Planned with 220 um of reach from a group's centre, one register ended 251.8 um from its group
# once the spares were legalized and the design repaired (r27's first layout), so the plan keeps
# 40 um for the spread and the moves.
set spare_plan_reach 210

# Reset tree
# Over the flatter spread of loads, with the spare registers among them, leaves of eight loads
# stretched across the band and the routed tree's insertion spread 0.398 ns at the slow corner
# (0.329 ns with sg13g2_buf_8 leaves), over the 0.3 ns bound. Leaves of four loads halve each
# leaf's span, and the spread came to 0.234 to 0.242 ns (r26).
set reset_tree_fanout 4
