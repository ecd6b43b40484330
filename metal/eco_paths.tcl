# Slack at the ECO's pins at one corner and mode: the new register's inputs and output, every used
# spare's output and the design pins that the ECO moved

source flow/settings.tcl

set corner $::env(CHECK_CORNER)
set corner_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner_suffix.lib
foreach master $sram_masters { read_liberty $platform/lib/${master}_$sram_suffix.lib }
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
set mode [file rootname [file tail $::env(CHECK_SDC)]]

# Pins are given as INSTANCE/PIN; bus bits in instance names are escaped as the database holds them
set failures 0
foreach name $::env(CHECK_PINS) {
  set object [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $object]} {
    puts "FAIL: no pin $name"
    incr failures
    continue
  }
  set setup [get_property $object slack_max]
  set hold [get_property $object slack_min]
  puts [format "%s %s %s setup %s hold %s" $mode $corner $name $setup $hold]
  foreach slack [list $setup $hold] {
    if {[string is double -strict $slack] && $slack < 0} {
      puts "FAIL: $name misses by $slack ns in $mode at $corner"
      incr failures
    }
  }
  report_checks -path_delay min_max -through $object -digits 3 >> $::env(CHECK_REPORT)
}
if {$failures} { exit 1 }
puts "PASS: slack at the ECO's pins in $mode at $corner"
