# Worst slack at each port of the routed block, and its port constraints for a model wrapper

set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/settings.tcl

set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set mode [file rootname [file tail $sdc]]
set out $::env(CHECK_OUT)
file mkdir $out

set corner_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner_suffix.lib
foreach master $sram_masters { read_liberty $kit_srams/lib/${master}_$sram_suffix.lib }
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
source $platform/setRC.tcl
read_spef $::env(CHECK_SPEF)
read_sdc $sdc
set_propagated_clock [all_clocks]

set written $out/block_${mode}_$corner.sdc
write_sdc -map_hpins $written
set source [open $written]
set text [string map [list "\\\n" ""] [read $source]]
close $source

# Ports bounded from the pin
# A port that is bounded without a clock (set_max_delay -ignore_clock_latency -from the pin)
# has no Liberty form, since the model's arcs all count from the clock pin, so it is not
# compared.
set unclocked {}
foreach line [split $text \n] {
  if {[regexp {^set_max_delay -ignore_clock_latency\s+-from \[get_ports \{([^\}]+)\}\]\s+[-0-9.]+$} $line -> names]} {
    lappend unclocked {*}$names
  }
}

# Common-path credit off
# An output's required time comes from a register inside the block, which shares part of
# its clock tree with the launching register. The chip's own registers share none of it,
# and the Liberty cell cannot carry that credit, so the block is timed here without it.
set sta_crpr_enabled 0

# Port slack
set table [open $out/ports_${mode}_$corner.tsv w]
puts $table "port\tdirection\tsetup\thold\tcompare"
set timed 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  set name [get_full_name $port]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set row [list $name $direction]
  foreach delay {max min} {
    set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    lappend row [expr {$ends eq {} ? "-" : [format %.4f [get_property [lindex $ends 0] slack]]}]
  }
  lappend row [expr {$name in $unclocked ? "unclocked" : "yes"}]
  if {[lrange $row 2 3] ne {- -}} { incr timed }
  puts $table [join $row \t]
}
close $table
puts "$mode $corner: $timed ports with a timed path, not compared: [join $unclocked {, }]"

# Wrapper constraints
# The block's port budgets count from a register clock pin inside the block, which the
# wrapper does not have. That pin's arrival is added to each input delay and taken off each
# output delay, as the timer reads a reference pin: the late arrival for an input's maximum
# and an output's minimum, the early one for the others.
set wrapper [open $out/wrapper_${mode}_$corner.sdc w]
foreach line [split $text \n] {
  if {[regexp {^\s*(#|$|current_design)} $line]} continue
  if {[regexp {^set_(input|output)_delay ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
        $line -> kind value middle reference rest]} {
    set late [expr {$kind eq "input" ? [string match *-max* $middle] : [string match *-min* $middle]}]
    set arrival [get_property [get_pins $reference] [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
    set value [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
    puts $wrapper [format "set_%s_delay %.4f %s %s" $kind $value $middle $rest]
    continue
  }
  if {[regexp {get_(pins|cells|nets)} $line]} {
    puts "FAIL: constraint on an inner object has no place in the wrapper: $line"
    exit 1
  }
  puts $wrapper $line
}
close $wrapper
puts "PASS: port slack and wrapper constraints of $mode at $corner in $out"
