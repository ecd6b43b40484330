# Global placement around the held slices, then legalization

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_views
read_db $results/04_slices.odb
read_constraints
set_routing_layers -signal $signal_layers

global_placement -timing_driven -routability_driven -density $place_density

detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $results/05_place.odb
