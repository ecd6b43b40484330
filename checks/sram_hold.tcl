# Hold slack at every SRAM input pin, at the slow and fast corners, on the routed layout

set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/settings.tcl

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner fast $kit_srams/lib/${master}_fast_1p32V_m55C.lib
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# Without parasitics (a placed layout) the wires are estimated from placement
if {[info exists ::env(CHECK_SPEF_SLOW)] && $::env(CHECK_SPEF_SLOW) ne ""} {
  read_spef -corner slow $::env(CHECK_SPEF_SLOW)
  read_spef -corner fast $::env(CHECK_SPEF_FAST)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

set failures 0
foreach corner {slow fast} {
  # A_BM is tied high in every wrapper, so it has no timing path
  foreach group {A_ADDR A_DIN A_MEN A_WEN A_REN} {
    set pins [get_pins -quiet *u_macro/${group}*]
    if {$pins eq {}} {
      puts "FAIL: no $group pins found"
      incr failures
      continue
    }
    set ends [find_timing_paths -path_delay min -corner $corner -to $pins -group_path_count 1 -sort_by_slack]
    if {$ends eq {}} {
      puts "FAIL: no hold path to $group at $corner"
      incr failures
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    puts [format "%-5s %-7s worst hold %7.3f ns at %s" $corner $group $slack \
      [get_full_name [get_property [lindex $ends 0] endpoint]]]
    if {$slack < 0} {
      puts [format "FAIL: %s hold at %s is %.3f ns" $group $corner $slack]
      incr failures
    }
  }
}
if {$failures > 0} {
  puts "FAIL: SRAM input hold"
  exit 1
}
puts "PASS SRAM input hold"
