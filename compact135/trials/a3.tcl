# Attempt 3: attempt 2 without its area above the pocket's top, which left Metal2 tracks over at
# the pocket's top row, so only the band under the centre gap's east side is filled to 60% at most

source compact135/trials/a2.tcl
set band_blockages {{1570.0 390.0 1840.0 495.0 60}}
