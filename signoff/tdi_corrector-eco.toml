# tdi_corrector release 1.1: the counter ECO on the routed database of release 1.0
# The same locked limits as the release; the design is the patched RTL, the layout that of the
# ECO stage, and [frozen] holds it to the release's layout.
include = ["signoff/tdi_corrector.limits.toml", "signoff/tdi_corrector.power.toml"]
name = "tdi_corrector-eco"
design = "eco/design.json"

[files]
synth = "build/eco/synth/tdi_corrector.v"
def = "build/eco/tdi_corrector/final.def"
gds = "build/eco/tdi_corrector/final.gds"

# The release's routed layout, which the chip plans around
[frozen]
start = "build/tdi_corrector/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is an ECO on the routed database of release 1.0: new cells go into fill, and no cell, pin or clock-tree branch of the release moves"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# kit SRAMs: row memory and accumulator banks, kernel table
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# AHB-Lite sideband inputs that the slave accepts and ignores
[[allow]]
what = "unread_input"
names = ["hprot", "hburst", "hmastlock", "htrans[0]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave has no protection, burst or lock behaviour, tells an active transfer by htrans[1] alone (NONSEQ and SEQ are served alike), and has no register wider than 24 bits"

# Crossings
# rst_n asserts asynchronously and is released through the two-stage synchronizer. In shift
# mode scan_mode bypasses the synchronizer and both resets are held inactive.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage_q"]
modes = ["func"]
reason = "asynchronous assertion, release through u_reset_sync"

# Handshake requests, acknowledges, reset states and status levels
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.ctrl_req_q", "u_ahb_regs.snap_req_q", "u_ahb_regs.table_req_q", "u_ahb_regs.hclk_up_q", "u_sequencer.ctrl_ack_q", "u_sequencer.snap_ack_q", "u_kernel_table.ack_q", "u_sequencer.clk_up_q", "u_sequencer.events_q", "u_sequencer.running_q", "u_bist_port.active_q"]
reason = "four-phase request and acknowledge levels, each side's reset state, and sticky or slow status levels; each enters its own two-flop synchronizer"

# Held data behind the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.ctrl_data_q", "u_ahb_regs.table_write_q", "u_ahb_regs.table_wdata_q", "u_ahb_regs.table_entry_q"]
reason = "held in the hclk domain while the request is up; the clk side copies it once, when the synchronized request is seen with its own acknowledge low"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.snap_data_q", "u_kernel_table.rdata_q", "u_kernel_table.refused_q"]
reason = "held in the clk domain while the acknowledge is up; the hclk side takes it only once the synchronized acknowledge is seen"

# DRC decks
# The kit's extra rules run on one core and took over half an hour on this die; the main,
# front-end, back-end and well rules run in full. This is the rule set of a release over
# 10,000 cells.
[decks]
extra_rules = false

# ECO targets
# Thirty cells derive from the patched synthesis (a full term of five cells and one gate per held
# counter); the rest of the budget is for antenna diodes. No release cell may move, resize or go,
# and slack may lose at most 20 ps against release 1.0 (r08: setup +0.454 ns, hold +0.119 ns).
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250

[[goal]]
figure = "setup_slack_ns"
min = 0.434

[[goal]]
figure = "hold_slack_ns"
min = 0.099
