# Spare groups into the routed database of release 1.2, in its fill, moving none of its cells

source flow/settings.tcl
set_thread_count $threads
set release [setting SPARES_RELEASE build/lp/tdi_corrector/final]
set plan [setting SPARES_PLAN build/spares/tdi_corrector/plan.tcl]
set out [setting SPARES_OUT build/spares/tdi_corrector/spares]
set reports [file dirname $out]/reports
file mkdir $reports

# Slow and fast corners, with the release's parasitics
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters { read_liberty -corner fast $kit_srams/lib/${master}_fast_1p32V_m55C.lib }
read_db $release.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $release.$corner.spef
}
puts "release timing:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source $plan
set db [ord::get_db]
set block [ord::get_db_block]

# The release as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set release_nets {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set release_nets [$net getName] [$wire getLength]
  }
}

global_route -start_incremental

# Fill runs by row, as {x_start x_end fill_cell} in DBU
set site_width_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_masters {}
foreach name $fill_cells {
  set master [$db findMaster $name]
  lappend fill_masters [list [expr {[$master getWidth] / $site_width_dbu}] $master]
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]

set row_origin {}
set row_orient {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  dict set row_origin $y [lindex [$row getOrigin] 0]
  dict set row_orient $y [$row getOrient]
}
set fill_by_row {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
  lassign [$inst getLocation] x y
  dict lappend fill_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}

proc fill_runs {y} {
  set runs {}
  set start -1
  set end -1
  foreach fill [lsort -integer -index 0 [dict get $::fill_by_row $y]] {
    lassign $fill x0 x1
    if {$x0 == $end} {
      set end $x1
    } else {
      if {$start >= 0} { lappend runs [list $start $end] }
      set start $x0
      set end $x1
    }
  }
  if {$start >= 0} { lappend runs [list $start $end] }
  return $runs
}

proc refill {y from to} {
  set x $from
  while {$x < $to} {
    set room [expr {($to - $x) / $::site_width_dbu}]
    foreach fill $::fill_masters {
      lassign $fill sites master
      if {$sites <= $room} break
    }
    set inst [odb::dbInst_create $::block $master spare_fill_[incr ::fill_count]]
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend ::fill_by_row $y [list $x [expr {$x + [$master getWidth]}] $inst]
    set x [expr {$x + [$master getWidth]}]
  }
}

# A cell takes the fill run nearest its group's centre, measured from the cell's centre; fill
# under it gives way and what is left of that fill is filled again
proc place_in_fill {inst target_x target_y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set half_height [expr {[$master getHeight] / 2}]
  set best {}
  set rows {}
  foreach y [dict keys $::fill_by_row] {
    lappend rows [list [expr {abs($y + $half_height - $target_y)}] $y]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry dy y
    if {[llength $best] && $dy >= [lindex $best 0]} break
    foreach run [fill_runs $y] {
      lassign $run x0 x1
      if {$x1 - $x0 < $width} continue
      set origin [dict get $::row_origin $y]
      set x [expr {max($x0, min($x1 - $width, $target_x - $width / 2))}]
      set x [expr {$origin + (($x - $origin) / $::site_width_dbu) * $::site_width_dbu}]
      if {$x < $x0} { incr x $::site_width_dbu }
      if {$x + $width > $x1} continue
      set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $y $x]
      }
    }
  }
  if {![llength $best]} { error "spares: no room for [$inst getName]" }
  lassign $best cost y x
  set x_end [expr {$x + $width}]

  set kept {}
  set gaps {}
  foreach fill [dict get $::fill_by_row $y] {
    lassign $fill f0 f1 fill_inst
    if {$f1 <= $x || $f0 >= $x_end} {
      lappend kept $fill
      continue
    }
    incr ::fills_removed
    odb::dbInst_destroy $fill_inst
    if {$f0 < $x} { lappend gaps [list $f0 $x] }
    if {$f1 > $x_end} { lappend gaps [list $x_end $f1] }
  }
  dict set ::fill_by_row $y $kept
  foreach gap $gaps { refill $y {*}$gap }

  $inst setOrient [dict get $::row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $cost
}

# Cells, tie nets and places, group by group; the widest cells are placed first
set fill_count 0
set fills_removed 0
set spare_cells {}
set tie_nets {}
set worst_spread 0
foreach group $spare_groups {
  lassign $group group_name centre_x centre_y cells
  set target_x [ord::microns_to_dbu $centre_x]
  set target_y [ord::microns_to_dbu $centre_y]
  set created {}
  foreach cell $cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        lappend tie_nets $net
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "spares: $master_name has no pin $pin" }
      $iterm connect $net
    }
    lappend created [list [$master getWidth] $inst]
    lappend spare_cells $inst
  }
  foreach entry [lsort -integer -decreasing -index 0 $created] {
    set cost [place_in_fill [lindex $entry 1] $target_x $target_y]
    set worst_spread [expr {max($worst_spread, $cost)}]
  }
}
puts [format "spares: %d cells in %d groups, farthest %.1f um from its group's centre" \
  [llength $spare_cells] [llength $spare_groups] [ord::dbu_to_microns $worst_spread]]
puts "spares: $fills_removed fill cells gave way, $fill_count placed again in what was left"
global_connect
check_placement -verbose

# Repair and later stages must leave the spares and their ties as placed
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Tie nets are the only new wiring
puts "spares: [llength $tie_nets] tie nets to route"
global_route -end_incremental -congestion_report_file $reports/spares_congestion.rpt
detailed_route -output_drc $reports/spares_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_count [check_antennas -report_file $reports/spares_antenna.rpt]
puts "antenna violations after the spares: $antenna_count"
check_placement

# Cells and nets against the release
set moved 0
set removed 0
foreach name [dict keys $before] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "spares: release cell $name moved or changed"
  }
}
set rerouted 0
set rerouted_clock 0
set rerouted_list [open $reports/spares_rerouted.txt w]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? -1 : [$wire getLength]}]
  if {![dict exists $release_nets $name] || [dict get $release_nets $name] != $length} {
    incr rerouted
    puts $rerouted_list $name
    if {[string match clknet_* $name]} { incr rerouted_clock }
  }
}
close $rerouted_list
puts "spares: $rerouted_clock clock tree nets among those with new wire lengths"
puts "spares figures: cells added [llength $spare_cells], release cells removed $removed (fill included), release cells moved $moved, nets with new wire lengths $rerouted"

# Each spare as inserted, for the spare check on later databases
set placed [open [file dirname $out]/placed.txt w]
puts $placed "# name master x_um y_um orient, written by spares/insert.tcl"
foreach inst $spare_cells {
  lassign [$inst getLocation] x y
  puts $placed [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
}
close $placed

write_routed $out

puts "spares timing:"
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 > $reports/spares_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 > $reports/spares_hold_$corner.rpt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
