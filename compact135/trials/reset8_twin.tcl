# Probe: the twin's settings with sg13g2_buf_8 at the reset tree's leaves and sg13g2_buf_16 above

source compact135/twin.tcl
set reset_tree_cells {sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
