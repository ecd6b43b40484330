# Global placement around the held slices, then legalization

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_views
read_db $results/04_slices.odb
read_constraints
set_routing_layers -signal $signal_layers

global_placement -timing_driven -routability_driven -density $place_density {*}$place_options

detailed_placement
check_placement
global_connect

# Channel blockage
# The partial blockage under the centre gap only guides global placement. DEF has no way to
# write a blockage that is both soft and partial, so it is taken out before any DEF is written.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $results/05_place.odb
