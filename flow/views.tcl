# Hand-off views of the routed block, one session per kind: VIEW_KIND=abstract
# gives the LEF, netlist and SDC, VIEW_KIND=timing the Liberty of VIEW_CORNER.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set views $results/views
set kind [setting VIEW_KIND abstract]
set corner [setting VIEW_CORNER slow]
file mkdir $views

# One corner alone, so that no other corner's delays leak into the model
set corner_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner_suffix.lib
foreach master $sram_masters { read_liberty $kit_srams/lib/${master}_$sram_suffix.lib }
read_db $results/final.odb
set ::clock_tree_built 1

if {$kind eq "abstract"} {
  read_constraints
  set_propagated_clock [all_clocks]
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $views/$design.v
  write_sdc -map_hpins $views/$design.sdc
  exit 0
}

# Constraints without driving cells
# A driving cell on the clock port would be counted into every arc of the
# model, and the chip adds its own driver again, so each constraint file is
# copied without its set_driving_cell lines and the copies are read.
set sdc_dir $views/sdc_$corner
file mkdir $sdc_dir
foreach path [glob [file dirname $sdc_file]/*.sdc] {
  set source [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
  close $source
  set copy [open $sdc_dir/[file tail $path] w]
  puts $copy [join $lines \n]
  close $copy
}
read_sdc $sdc_dir/[file tail $sdc_file]
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $results/final.$corner.spef

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
