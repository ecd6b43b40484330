# Global and detailed routing, fill, final database and parasitics

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Slow and fast corners
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters { read_liberty -corner fast $kit_srams/lib/${master}_fast_1p32V_m55C.lib }
read_db $results/08_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set reports $results/reports
set stage 09_route
set out $results/$stage
set hold_margin 0.1
set diode_cell sg13g2_antennanp
file mkdir $reports

proc report_stage_timing {name} {
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 > $::reports/${name}_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 > $::reports/${name}_hold_$corner.rpt
    puts "$name $corner worst setup and hold:"
    report_checks -corner $corner -path_delay max -format end -group_path_count 1
    report_checks -corner $corner -path_delay min -format end -group_path_count 1
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3
}

# Layers
# Signals use Metal1 to Metal5 and nothing is routed above, so the chip's
# TopMetal2 straps see none of our wires. Metal3 carries the centre band's
# horizontal traffic (row-memory read data, the window select across lanes,
# BIST read data, the writer's data beside the centre gap), so it is held back
# no more than Metal4 and Metal5, and half of Metal2, which keeps the pin escapes
# spread out.
# Clock nets keep to Metal3 and above, whose resistance is a quarter to a half of Metal2's, so
# the routed tree stays close to the one the builder balanced (r08: 0.247 to 0.225 ns of skew).
set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Port diodes
# The chip's wires to our inputs are not seen by our antenna check, so each
# input net gets a diode beside its port.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_cell]
set diode_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  # Bus brackets would be escaped differently in the DEF and the SPEF, so they become underscores
  set diode_name port_diode_[string map {[ _ ] {}} [$bterm getName]]
  set diode [odb::dbInst_create $block $diode_master $diode_name]
  lassign [$bterm getFirstPinLocation] found x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  # Port nets are held against repair since placement, so the hold is lifted for the diode
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
  incr diode_count
}
puts "port diodes: $diode_count"
global_connect
detailed_placement
check_placement

# Global route
# The router leaves an old congestion report in place when it finds nothing new.
file delete -force $reports/${stage}_congestion.rpt $reports/${stage}_congestion_repair.rpt
if {[catch {global_route -congestion_report_file $reports/${stage}_congestion.rpt -verbose} message]} {
  puts "ERROR: global routing left overflow: $message"
  write_db ${out}_congested.odb
  exit 1
}

# Overflow
# The router accepts edges over their adjusted capacity while real tracks are
# free, so the markers of the congestion report are summed and judged here.
# A build may accept a bounded overflow inside named regions, each {x0 y0 x1 y1 tracks}, which
# is then reported apart and not counted.
set overflow 0
set edges 0
set accepted {}
set regions [expr {[info exists route_overflow_regions] ? $route_overflow_regions : {}}]
if {[file exists $reports/${stage}_congestion.rpt]} {
  set report [open $reports/${stage}_congestion.rpt]
  set tracks 0
  foreach line [split [read $report] \n] {
    if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
      incr overflow $tracks
      incr edges
      continue
    }
    if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
    set index 0
    set inside -1
    foreach region $regions {
      lassign $region rx0 ry0 rx1 ry1 limit
      if {$x0 >= $rx0 && $y0 >= $ry0 && $x1 <= $rx1 && $y1 <= $ry1} { set inside $index }
      incr index
    }
    if {$inside >= 0} {
      dict incr accepted $inside $tracks
      incr overflow -$tracks
      incr edges -1
      puts [format "global route overflow of %d tracks at (%.1f, %.1f) - (%.1f, %.1f), in accepted region %d" \
        $tracks $x0 $y0 $x1 $y1 $inside]
    }
  }
  close $report
}
dict for {index tracks} $accepted {
  if {$tracks > [lindex $regions $index 4]} {
    puts "ERROR: $tracks tracks of overflow in accepted region $index, which accepts [lindex $regions $index 4]"
    write_db ${out}_congested.odb
    exit 1
  }
}
puts "global route overflow: $overflow tracks at $edges places"
estimate_parasitics -global_routing
report_stage_timing ${stage}_grt
if {$overflow > [setting MAX_ROUTE_OVERFLOW 0]} {
  puts "ERROR: global route overflow of $overflow tracks"
  write_db ${out}_congested.odb
  exit 1
}

if {[setting GLOBAL_ROUTE_ONLY 0]} {
  write_db $results/09_global_route.odb
  exit 0
}

# Repair against the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage_timing ${stage}_grt_repair

# Antennas on the global routes
repair_antennas $diode_cell -ratio_margin 30
check_placement

# Fill
# Plain fill cells only, placed before the detailed route: decap cells break M1.b.
filler_placement $fill_cells
global_connect
check_placement

# Detailed route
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
puts "antenna violations after routing: $antenna_count"

# Outputs
write_routed $out
report_stage_timing $stage
report_design_area
