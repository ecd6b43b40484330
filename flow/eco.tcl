# Timing ECO on the routed database

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Slow and fast corners
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters { read_liberty -corner fast $kit_srams/lib/${master}_fast_1p32V_m55C.lib }
set in_base $results/09_route
read_db $in_base.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set reports $results/reports
set stage 10_eco
set out $results/$stage
set hold_margin 0.1
set diode_cell sg13g2_antennanp
file mkdir $reports

# Extracted parasitics of the routed database
foreach corner {slow fast} {
  read_spef -corner $corner $in_base.$corner.spef
}
puts "before the ECO:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3

# Cells as routed
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Unchanged cells are locked while the new and resized ones are legalized, so
# that only the edited nets need new wires.
remove_fillers
global_route -start_incremental

# A build may repair slew and capacitance here too, with a margin for sign-off's extraction
proc eco_repair_design {} {
  if {![info exists ::eco_slew_margin]} return
  set wire_limit {}
  if {[info exists ::eco_max_wire_length]} {
    set wire_limit [list -max_wire_length $::eco_max_wire_length]
  }
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_slew_margin {*}$wire_limit
}
eco_repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# A build may give setup slack beyond a margin back for power. The recovery sizes cells down
# without regard to their load limits, and hold repair may put a weak delay cell on a long net,
# so slew and capacitance are repaired after each.
if {[info exists eco_recover_power]} {
  repair_timing -recover_power $eco_recover_power -setup_margin $eco_recover_margin
  eco_repair_design
  repair_timing -hold -hold_margin $hold_margin
  eco_repair_design
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Nets whose pins changed or moved lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] ne "NULL"} continue
  puts "removed by the repair: $name"
}
filler_placement $fill_cells
global_connect
check_placement
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets to route again"
file delete -force $reports/${stage}_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

# Route and antennas
detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_count [check_antennas -report_file $reports/${stage}_antenna.rpt]
if {$antenna_count > 0} {
  remove_fillers
  repair_antennas $diode_cell -ratio_margin 10
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
  set antenna_count [check_antennas -report_file $reports/${stage}_antenna.rpt]
}
puts "antenna violations after the ECO: $antenna_count"
check_placement

write_routed $out
puts "after the ECO:"
report_check_types -max_slew -max_capacitance -violators
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 > $reports/${stage}_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 > $reports/${stage}_hold_$corner.rpt
  report_checks -corner $corner -path_delay max -format end -group_path_count 1
  report_checks -corner $corner -path_delay min -format end -group_path_count 1
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
