# Probe: release 4.0's settings with sg13g2_buf_8 at the reset tree's leaves and the top levels
# joined in pairs

source compact135/settings.tcl
set reset_tree_cells {sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
set reset_tree_top_fanout 2
