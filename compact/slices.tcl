# Slice registers as in the release, then a partial blockage at the mouth of the west pocket

source flow/slices.tcl

# The line pins' wires climb the pocket's east side beside the first accumulator and meet the
# band's buses there. The second trial (r26) left most of its 71 tracks of global-route overflow
# in this corner, so the placer may fill it only to the set density.
set block [ord::get_db_block]
lassign $pocket_mouth x0 y0 x1 y1
set mouth [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
  [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
$mouth setMaxDensity $pocket_mouth_density
$mouth setSoft
puts [format "pocket mouth: (%.1f, %.1f) to (%.1f, %.1f) um at %d%%" $x0 $y0 $x1 $y1 $pocket_mouth_density]

# Further areas of the band that a build fills only to a set density, each {x0 y0 x1 y1 percent}
foreach area [expr {[info exists band_blockages] ? $band_blockages : {}}] {
  lassign $area x0 y0 x1 y1 density
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setMaxDensity $density
  $blockage setSoft
  puts [format "band blockage: (%.1f, %.1f) to (%.1f, %.1f) um at %d%%" $x0 $y0 $x1 $y1 $density]
}

write_db $results/04_slices.odb
