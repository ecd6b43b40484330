# Scan flops: every flop becomes its scan twin, scan enable on scan_en

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_views
read_db $results/01_floorplan.odb
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [$block findNet $scan_enable]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  [$block findBTerm $scan_enable] connect $enable_net
}

# Twin swap
# An odb edit rather than scan_replace, which crashes on this kit once the grid is built.
# The scan data pins stay open until the chains are stitched by location.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $enable_net
  if {[$inst isPlaced]} {
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setLocation {*}[$inst getLocation]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# Clock gate test enables
# Synthesis ties SCE low on the gates that it infers, so those registers would not shift.
set gates_tied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_pin [$inst findITerm SCE]
  set old_net [$test_pin getNet]
  if {$old_net ne "NULL" && [$old_net getName] eq [$enable_net getName]} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $enable_net
  incr gates_tied
}
puts "Scan swap: $gates_tied clock gates moved to $scan_enable"

# Every register must have found a twin
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master_name] || [string match sg13g2_dl* $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
puts "Scan swap: $swapped flops replaced"
if {$left ne {}} {
  error "registers without a scan twin: [lrange $left 0 9]"
}

write_db $results/02_scan_swap.odb
