# Attempt 1 with sg13g2_buf_8 at the root of every clock net that the tree builder makes

source compact135/trials/a1.tcl
set cts_root_buffer sg13g2_buf_8
