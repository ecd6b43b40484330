# The block's Liberty cell timed in a wrapper, port by port against the routed block's own slack

set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/settings.tcl

set corner $::env(CHECK_CORNER)
set mode [file rootname [file tail $::env(CHECK_SDC)]]
set out $::env(CHECK_OUT)
set model $::env(CHECK_LIBERTY)
set tolerance [setting CHECK_TOLERANCE 0.020]
set ports_file $out/ports_${mode}_$corner.tsv
foreach path [list $model $ports_file $out/wrapper_${mode}_$corner.sdc] {
  if {![file exists $path]} {
    puts "FAIL: $path is missing"
    exit 1
  }
}

# Block figures
set block {}
set source [open $ports_file]
gets $source header
if {$header ne "port\tdirection\tsetup\thold\tcompare"} {
  puts "FAIL: $ports_file does not start with the port table's header"
  exit 1
}
while {[gets $source line] >= 0} {
  if {[llength [split $line \t]] != 5} {
    puts "FAIL: unread line in $ports_file: $line"
    exit 1
  }
  lassign [split $line \t] port direction setup hold compare
  dict set block $port [list $direction $setup $hold $compare]
}
close $source

# Wrapper netlist
set buses {}
dict for {port entry} $block {
  set direction [lindex $entry 0]
  if {[regexp {^(.+)\[([0-9]+)\]$} $port -> base bit]} {
    dict lappend buses $base $bit
    dict set bus_direction $base $direction
  } else {
    dict set buses $port {}
    dict set bus_direction $port $direction
  }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  [dict get $bus_direction $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set wrapper_netlist $out/wrapper_${mode}_$corner.v
set netlist [open $wrapper_netlist w]
puts $netlist "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
puts $netlist [join $declarations \n]
puts $netlist "  $design u_block (\n[join $connections ,\n]\n  );"
puts $netlist "endmodule"
close $netlist

set corner_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner_suffix.lib
read_liberty $model
read_verilog $wrapper_netlist
link_design ${design}_wrapper
read_sdc $out/wrapper_${mode}_$corner.sdc

# Port by port
set differences [open $out/[file rootname [file tail $model]]_$mode.tsv w]
puts $differences "port\tcheck\tblock\tmodel\tdifference"
set failures {}
set worst {setup {0 -} hold {0 -}}
set compared 0
dict for {port entry} $block {
  lassign $entry direction block_setup block_hold compare
  if {$compare ne "yes"} {
    puts "$port: not compared ($compare)"
    continue
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach check {setup hold} delay {max min} block_slack [list $block_setup $block_hold] {
    set ends [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1 -sort_by_slack]
    set model_slack [expr {$ends eq {} ? "-" : [get_property [lindex $ends 0] slack]}]
    if {$block_slack eq "-" && $model_slack eq "-"} continue
    if {$block_slack eq "-" || $model_slack eq "-"} {
      lappend failures [format "%s %s: block %s, model %s" $port $check $block_slack $model_slack]
      continue
    }
    incr compared
    set difference [expr {$model_slack - $block_slack}]
    puts $differences [format "%s\t%s\t%.4f\t%.4f\t%+.4f" $port $check $block_slack $model_slack $difference]
    if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
      dict set worst $check [list $difference $port $block_slack $model_slack]
    }
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s: block %.3f ns, model %.3f ns, %+.3f ns" \
        $port $check $block_slack $model_slack $difference]
    }
  }
}

close $differences
puts "$mode $corner: $compared port checks compared, tolerance $tolerance ns"
dict for {check entry} $worst {
  if {[lindex $entry 1] eq "-"} {
    lappend failures "no $check check compared"
    continue
  }
  puts [format "%s %s: largest %s difference %+.4f ns at %s (block %.4f, model %.4f)" \
    $mode $corner $check {*}$entry]
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] { puts "FAIL: $failure" }
  puts "FAIL: [llength $failures] port checks of [file tail $model] differ from the block in $mode at $corner"
  exit 1
}
puts "PASS: [file tail $model] matches the block's port slack in $mode at $corner"
