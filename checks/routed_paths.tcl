# Setup slack of the paths that the timing budget names, on the routed layout at the slow corner

set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/settings.tcl
source $flow/slice_table.tcl

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  read_lef $lef
}
read_views
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set failures 0
proc figure {label args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {$ends eq {}} {
    puts "FAIL: no path for $label"
    incr ::failures
    return
  }
  set slack [get_property [lindex $ends 0] slack]
  puts [format "%-44s %8.3f ns" $label $slack]
  if {$slack < 0} {
    puts "FAIL: $label misses by [format %.3f [expr {-$slack}]] ns"
    incr ::failures
  }
}

set acc_read [get_cells -quiet *.acc_read_q*]
set acc_sum [get_cells -quiet *.acc_sum_q*]
set acc_wdata [get_cells -quiet *.acc_wdata_q*]
figure "sram reads (A_DOUT to rdata_q)" -through [get_pins *u_macro/A_DOUT*] -to [get_cells -quiet *.rdata_q*]
figure "loop rdata_q -> acc_read_q" -from [get_cells -quiet u_acc_mem_b*.rdata_q*] -to $acc_read
figure "loop acc_read_q -> acc_sum_q" -from $acc_read -to $acc_sum
figure "loop acc_sum_q -> acc_wdata_q" -from $acc_sum -to $acc_wdata
figure "loop acc_wdata_q -> SRAM A_DIN" -from $acc_wdata -to [get_pins u_acc_mem_b*u_macro/A_DIN*]
figure "crossing window_q -> operand_q (R1)" -from [get_cells -quiet *.window_q*] -to [get_cells -quiet *.operand_q*]
figure "crossing acc_sum_q -> line port registers (R12)" -from $acc_sum -to [get_cells -quiet *.line_*_q*]
figure "crossing row rdata_q -> fetch registers" -from [get_cells -quiet u_row_mem_f*.rdata_q*] -to [get_cells -quiet *.fetch_*_q*]
figure "crossing -> lane tap registers" -to [get_cells -quiet *.tap_q*]

if {$failures > 0} {
  puts "FAIL: routed paths"
  exit 1
}
puts "PASS routed paths"
