# Hand-off views of the routed block: the abstract and netlist, or one corner's Liberty

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set views $results/views
set work $results/views_work
set kind [setting VIEW_KIND abstract]
set corner [setting VIEW_CORNER slow]
file mkdir $views $work

# One corner alone, so that no other corner's delays leak into the model
set corner_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner_suffix.lib
foreach master $sram_masters { read_liberty $kit_srams/lib/${master}_$sram_suffix.lib }
read_db $results/final.odb
set ::clock_tree_built 1

# The abstract's obstructions and antenna figures are finished by abstract_lef.py
if {$kind eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $work/$design.abstract.lef
  write_verilog -remove_cells [get_lib_cells $fill_cells] $views/$design.v
  exit 0
}

# Constraints without driving cells
# A driving cell on the clock port would be counted into every arc of the
# model, and the chip adds its own driver again, so each constraint file is
# copied without its set_driving_cell lines and the copies are read.
set sdc_dir $work/sdc_$corner
file mkdir $sdc_dir
foreach path [glob [file dirname $sdc_file]/*.sdc] {
  set source [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
  close $source
  set copy [open $sdc_dir/[file tail $path] w]
  puts $copy [join $lines \n]
  close $copy
}
source $platform/setRC.tcl
read_spef $results/final.$corner.spef
read_sdc $sdc_dir/[file tail $sdc_file]
set_propagated_clock [all_clocks]

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
