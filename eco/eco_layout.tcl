# Counter ECO on the routed database of release 1.0

source flow/settings.tcl
set_thread_count $threads
set release [setting ECO_RELEASE build/tdi_corrector/final]
set plan [setting ECO_PLAN build/eco/tdi_corrector/plan.tcl]
set out [setting ECO_OUT build/eco/tdi_corrector/eco]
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

# Slack at the data pins of the held counters, before and after the ECO
set counter_names {frames dropped malformed overrun enc_reuse lines partial}
set held_bits {}
foreach name $eco_held_counters {
  set index [lsearch -exact $counter_names $name]
  for {set bit 0} {$bit < 16} {incr bit} { lappend held_bits [expr {16 * $index + $bit}] }
}
set held_pins {}
foreach pin [get_pins -of_objects [get_cells -regexp "u_sequencer\\.counter_q\\\[([join $held_bits |])\\\]\\$.*"]] {
  if {[get_property $pin lib_pin_name] eq "D"} { lappend held_pins $pin }
}
proc held_counter_slack {when} {
  puts "held counters' data pins ($when, [llength $::held_pins] pins):"
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -to $::held_pins -format end -group_path_count 1
    report_checks -corner $corner -path_delay min -to $::held_pins -format end -group_path_count 1
  }
}
held_counter_slack "release"
set block [ord::get_db_block]

# Names
# The routed database keeps the netlist's escaped names, so a plain name is also tried with
# its brackets escaped.
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} { error "ECO: no cell $name in the release" }
  return $inst
}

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

# New cells and their nets
set touched {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "ECO: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set net [find_net $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: $master_name has no pin $pin" }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
}

# Carry-chain inputs move to the gated increment
foreach rewire $eco_rewires {
  lassign $rewire inst_name pin net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  dict set touched [$old getName] $old
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  puts "ECO: $inst_name/$pin from [$old getName] to $net_name"
}

# Placement
# No cell of the release moves. Each new cell takes a run of fill cells on a row, the one
# nearest the cells it connects to, and the rest of that run is filled again.
set site_width_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_masters {}
foreach name $fill_cells {
  set master [$db findMaster $name]
  lappend fill_masters [list [expr {[$master getWidth] / $site_width_dbu}] $master]
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]

proc is_fill {inst} {
  return [expr {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] >= 0}]
}

# Fill runs by row: list of {x_start x_end {fill cells}} in DBU
set row_origin {}
set row_orient {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  dict set row_origin $y [lindex [$row getOrigin] 0]
  dict set row_orient $y [$row getOrient]
}
set fill_by_row {}
foreach inst [$block getInsts] {
  if {![is_fill $inst]} continue
  lassign [$inst getLocation] x y
  dict lappend fill_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
proc fill_runs {y} {
  set runs {}
  set start -1
  set end -1
  set cells {}
  foreach fill [lsort -integer -index 0 [dict get $::fill_by_row $y]] {
    lassign $fill x0 x1 inst
    if {$x0 == $end} {
      set end $x1
      lappend cells $inst
    } else {
      if {$start >= 0} { lappend runs [list $start $end $cells] }
      set start $x0
      set end $x1
      set cells [list $inst]
    }
  }
  if {$start >= 0} { lappend runs [list $start $end $cells] }
  return $runs
}

proc connected_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return {} }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc refill {y from to} {
  set x $from
  while {$x < $to} {
    set room [expr {($to - $x) / $::site_width_dbu}]
    foreach fill $::fill_masters {
      lassign $fill sites master
      if {$sites <= $room} break
    }
    set inst [odb::dbInst_create $::block $master eco_fill_[incr ::fill_count]]
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend ::fill_by_row $y [list $x [expr {$x + [$master getWidth]}] $inst]
    lappend ::fills_added [$inst getName]
    set x [expr {$x + [$master getWidth]}]
  }
}

set fill_count 0
set fills_added {}
set fills_removed {}
set placed_log {}
set pending [lmap cell $eco_cells { $block findInst [lindex $cell 0] }]
while {[llength $pending]} {
  set waiting {}
  foreach inst $pending {
    set centre [connected_centre $inst]
    if {![llength $centre]} {
      lappend waiting $inst
      continue
    }
    lassign $centre target_x target_y
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach y [dict keys $fill_by_row] {
      set dy [expr {abs($y - $target_y)}]
      if {[llength $best] && $dy >= [lindex $best 0]} continue
      foreach run [fill_runs $y] {
        lassign $run x0 x1
        if {$x1 - $x0 < $width} continue
        set origin [dict get $row_origin $y]
        set x [expr {max($x0, min($x1 - $width, $target_x - $width / 2))}]
        set x [expr {$origin + (($x - $origin) / $site_width_dbu) * $site_width_dbu}]
        if {$x < $x0} { incr x $site_width_dbu }
        set cost [expr {abs($x - $target_x) + $dy}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $y $x $run]
        }
      }
    }
    if {![llength $best]} { error "ECO: no room for [$inst getName]" }
    lassign $best cost y x run
    set x_end [expr {$x + $width}]

    # Fill cells under the new cell give way, and the parts of them left over are filled again
    set kept {}
    set gaps {}
    foreach fill [dict get $fill_by_row $y] {
      lassign $fill f0 f1 fill_inst
      if {$f1 <= $x || $f0 >= $x_end} {
        lappend kept $fill
        continue
      }
      lappend fills_removed [list [$fill_inst getName] [[$fill_inst getMaster] getName] [$inst getName]]
      odb::dbInst_destroy $fill_inst
      if {$f0 < $x} { lappend gaps [list $f0 $x] }
      if {$f1 > $x_end} { lappend gaps [list $x_end $f1] }
    }
    dict set fill_by_row $y $kept
    foreach gap $gaps { refill $y {*}$gap }

    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed_log [format "ECO cell %-22s %-16s at (%.2f, %.2f) um, %.1f um from its pins' centre" \
      [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      [ord::dbu_to_microns $cost]]
  }
  if {[llength $waiting] == [llength $pending]} { error "ECO: cells with no placed neighbour" }
  set pending $waiting
}
global_connect
puts [join $placed_log \n]
foreach fill $fills_removed {
  puts "ECO fill [lindex $fill 0] ([lindex $fill 1]) gave way to [lindex $fill 2]"
}
puts "ECO fill cells added where a run was left over: [llength $fills_added]"
check_placement -verbose

# Nets whose pins changed lose their wires and are routed again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_count [check_antennas -report_file $reports/eco_antenna.rpt]
puts "antenna violations after the ECO: $antenna_count"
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
    puts "ECO: release cell $name moved or changed"
  }
}
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? -1 : [$wire getLength]}]
  if {![dict exists $release_nets $name] || [dict get $release_nets $name] != $length} {
    incr rerouted
  }
}
puts "ECO figures: cells added [llength $eco_cells], fill added [llength $fills_added], fill removed [llength $fills_removed], release cells removed $removed (fill included), release cells moved $moved, nets with new wire lengths $rerouted"

write_routed $out

# Timing after the ECO, and the paths through its cells
puts "ECO timing:"
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 > $reports/eco_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 > $reports/eco_hold_$corner.rpt
  report_checks -corner $corner -path_delay max -through [get_cells eco_*] -format end -group_path_count 1
  report_checks -corner $corner -path_delay min -through [get_cells eco_*] -format end -group_path_count 1
  report_checks -corner $corner -path_delay max -through [get_cells eco_*] -fields {slew cap} > $reports/eco_through_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -through [get_cells eco_*] -fields {slew cap} > $reports/eco_through_hold_$corner.rpt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
held_counter_slack "after the ECO"
