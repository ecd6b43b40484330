# tdi_corrector: sign-off configuration that follows the implementation
include = "signoff/tdi_corrector.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tdi_corrector.v"
def = "build/tdi_corrector/final.def"
gds = "build/tdi_corrector/final.gds"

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
names = ["hprot", "hburst", "hmastlock"]
reason = "the slave has no protection, burst or lock behaviour; the inputs are part of the AHB-Lite port set"

# Scan ports in function mode
# The specification budgets scan ports only in shift mode. In function mode scan_en holds the
# chains still, but the timer still sees the stitched paths, so they get the east edge's BIST
# budget rather than none.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
