# Layout settings of release 4.0, the compact derivative's 135 MHz grade, read by flow/settings.tcl
# after its own (FLOW_SETTINGS_EXTRA). Release 3.1's settings come first and only what differs
# stands here (specification, section Release 4.0).

source compact31/settings.tcl

# Constraints: the 135 MHz grade's, also for the checks that read them through these settings
set sdc_file [setting FLOW_SDC constraints/grade135/func.sdc]

# Placement gate: 5% of the grade's period (specification, section Placement gates)
set target_worst_slack -0.37

# SRAM clocks ahead of the register mean
# At 7.407 ns the reads need about 0.27 ns of lead for 0.1 ns of margin, and release 3.1's 0.15 ns
# left the accumulator bank's read at -0.001 ns (r33). The walk up each SRAM's branch must find room
# for both clock pins (A_CLK and A_BIST_CLK): counting one, it stopped at nets with seven loads and
# left four SRAMs on their own buffers. With both counted, the row memories and the kernel SRAM
# hang one trunk level higher, up to 0.70 ns ahead, so the window's top is 0.75 ns.
set sram_clock_lead 0.30
set sram_lead_room_for_pins 1
set sram_clock_lead_window {0.25 0.75}

# Roots behind the clock gates
# The builder's sg13g2_buf_16 stood behind each of the 188 clock gates that drive a tree and drew
# 1.74 mW on attempt 1; sg13g2_buf_8 there saved 0.61 mW (r34) and the trunks keep theirs.
set cts_gated_root_buffer sg13g2_buf_8

# Reset tree
# At 7.407 ns the placement stretched some of the reset tree's leaves of four loads, and a
# sg13g2_buf_4 leaf driving 0.12 pF took 0.36 ns, so the routed insertion spread 0.388 ns at the
# slow corner, over the 0.3 ns bound. Leaves of sg13g2_buf_8, with sg13g2_buf_16 above them, came
# to 0.215 ns (r34).
set reset_tree_cells {sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}

# Layers' share: Metal2 holds back 40% of its tracks in place of 45%
set route_adjustments {Metal1 0.20 Metal2 0.40 Metal3 0.05 Metal4 0.10 Metal5 0.05}

# Route acceptance
# At 7.407 ns the band keeps one or two tracks of global-route overflow beside the TopMetal1 via
# stacks outside review row R77's places, up to four in each of them, and every change moves them
# (r34). Three attempts did not clear them, so the route stage accepts what the release layout and
# its twin needed, as a listed miss: four tracks in each of R77's places and three elsewhere
# (C4_ROUTE_OVERFLOW), and detailed routing must end clean.
set route_overflow_regions {{860.0 180.0 930.0 270.0 4} {1590.0 480.0 1830.0 500.0 4}}

# Spares
# Release 3.1 planned its groups with 210 um of reach and its farthest register ended 249.6 um from
# a group. With 200 um the farthest must stay within release 3.0's 242.4 um.
set spare_plan_reach 200
