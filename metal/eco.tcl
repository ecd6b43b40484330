# Release 1.4: metal-only ECO on release 1.3's routed database with its spare cells

source flow/settings.tcl
set_thread_count $threads
set release [setting METAL_RELEASE build/spares/tdi_corrector/final]
set connections [setting METAL_CONNECTIONS metal/connections.txt]
set out [setting METAL_OUT build/metal/tdi_corrector/metal]
set reports [file dirname $out]/reports
file mkdir $reports
foreach corner {slow fast} {
  file delete $reports/metal_spares_setup_$corner.rpt $reports/metal_spares_hold_$corner.rpt
}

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

set block [ord::get_db_block]

# The release as routed: every cell with its master, place and orientation, and each net's wire
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set release_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set release_wires [$net getName] [$wire getLength]
  }
}

# Names as the database holds them: bus bits in instance and net names are escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { set inst [$::block findInst $name] }
  if {$inst eq "NULL"} { error "metal: no instance $name" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} { set net [$::block findNet $name] }
  return $net
}

# Connection list, checked in full against the release before anything changes
set edits {}
set file [open $connections]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 4} { error "metal: cannot read '$line' in $connections" }
  lassign $line inst_name pin from to
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal: $inst_name has no pin $pin" }
  set present [$iterm getNet]
  set present_name [expr {$present eq "NULL" ? "-" : [$present getName]}]
  if {$present_name ne [db_name $from] && $present_name ne $from} {
    error "metal: $inst_name/$pin is on $present_name, not on $from as listed"
  }
  lappend edits [list $inst $iterm $from $to]
}
close $file
puts "metal: [llength $edits] pin moves read from $connections"

global_route -start_incremental

# Each moved pin leaves its net and joins the new one. The spares and their tie nets are
# dont_touch from the insertion, which the database enforces on connections, so it is lifted
# for the edit and set again after it.
set touched {}
set used {}
foreach edit $edits {
  lassign $edit inst iterm from to
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set used [$inst getName] $inst
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  set net [find_net $to]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $to]
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched [$net getName] $net
}

# Wires of every touched net go; the router lays them again
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal: [dict size $used] spares used, [dict size $touched] nets touched"

global_route -end_incremental -congestion_report_file $reports/metal_congestion.rpt
detailed_route -output_drc $reports/metal_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas are mended by routing alone, with metal bridges, since no cell may be added
set antenna_count [check_antennas -report_file $reports/metal_antenna.rpt]
puts "antenna violations after routing: $antenna_count"
if {$antenna_count > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/metal_drc_bridges.rpt -droute_end_iter 64 -verbose 1
  set antenna_count [check_antennas -report_file $reports/metal_antenna_bridges.rpt]
  puts "antenna violations after bridges: $antenna_count"
}

foreach inst [dict values $used] {
  $inst setDoNotTouch 1
}
foreach net [dict values $touched] {
  if {[string match spare_g* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Cells against the release: none added, removed, moved, resized or re-placed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr changed
    puts "metal: cell $name added"
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[dict get $before $name] ne $now} {
    incr changed
    puts "metal: cell $name changed: [dict get $before $name] -> $now"
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr changed
    puts "metal: cell $name removed"
  }
}
if {$changed} { error "metal: $changed cells differ from the release" }

set rerouted 0
set rerouted_clock 0
set rerouted_list [open $reports/metal_rerouted.txt w]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? -1 : [$wire getLength]}]
  if {![dict exists $release_wires $name] || [dict get $release_wires $name] != $length} {
    incr rerouted
    puts $rerouted_list $name
    if {[string match clknet_* $name]} { incr rerouted_clock }
  }
}
close $rerouted_list
puts "metal figures: cells added 0, removed 0, moved 0, resized 0; nets with new wire lengths $rerouted, of them clock tree nets $rerouted_clock"

write_routed $out

puts "metal timing:"
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 > $reports/metal_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 > $reports/metal_hold_$corner.rpt
  foreach name [dict keys $used] {
    if {[llength [get_pins -quiet $name/Q]] + [llength [get_pins -quiet $name/X]] + [llength [get_pins -quiet $name/Y]] == 0} continue
    set pin [lindex [concat [get_pins -quiet $name/Q] [get_pins -quiet $name/X] [get_pins -quiet $name/Y]] 0]
    report_checks -corner $corner -path_delay max -through $pin >> $reports/metal_spares_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -through $pin >> $reports/metal_spares_hold_$corner.rpt
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
