# Utilization of the routed block: cells, diodes and macros over the core, fill and decap left out

source flow/settings.tcl

if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  read_def $::env(CHECK_DEF)
}
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
# Placement starts at 54% and the tree, repairs and diodes add 15 to 20% of the cell area
set limit [setting MAX_UTILIZATION_PCT 65]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $microns / $microns}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER" || [string match *decap* [$master getName]]} continue
  if {![$inst isPlaced]} { incr unplaced }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set failures {}
if {$core_area <= 0} { lappend failures "the design has no core area" }
if {!$cells} { lappend failures "the design has no standard cells" }
if {$unplaced} { lappend failures "$unplaced instances are not placed" }
if {![llength $failures]} {
  set total [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set free [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  puts [format "core %.0f um2, macros %.0f um2, %d cells %.0f um2" $core_area $macro_area $cells $cell_area]
  puts [format "utilization %.1f%% (limit %s%%), cells over the core less macros %.1f%%" $total $limit $free]
  if {$total > $limit} { lappend failures [format "utilization %.1f%% is over %s%%" $total $limit] }
}
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  exit 1
}
puts "PASS: utilization"
