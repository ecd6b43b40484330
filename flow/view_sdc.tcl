# Hand-off SDC of one mode, against the routed netlist, headed by its budgets and reasons

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set mode_sdc [setting VIEW_SDC $sdc_file]
set mode [file rootname [file tail $mode_sdc]]
set views $results/views
set work $results/views_work
file mkdir $views $work

# Every corner at once
# The port budgets count from the register nearest the mean clock arrival at every corner,
# so all three are loaded before the constraints pick that register.
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  set corner_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
  set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$corner_suffix.lib
  foreach master $sram_masters { read_liberty -corner $corner $kit_srams/lib/${master}_$sram_suffix.lib }
}
read_db $results/final.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
foreach corner $corners { read_spef -corner $corner $results/final.$corner.spef }

# Recorded constraints
# Each budget and exception is recorded with the file and line it came from, so that the
# header can quote the comments above it. A command in the top file runs without a line
# number, so its line is found by its text, in order.
namespace eval ::view_sdc {
  variable records {}
  variable cursor {}
  variable commands {set_input_delay set_output_delay set_case_analysis set_false_path
    set_max_delay set_min_delay set_multicycle_path set_disable_timing set_clock_groups}
}

proc ::view_sdc::names {value} {
  lmap item $value {
    if {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
      expr {$type eq "Clock" ? [get_name $item] : [get_full_name $item]}
    } else {
      set item
    }
  }
}

proc ::view_sdc::where {frame} {
  variable cursor
  if {[dict exists $frame file]} {
    return [list [dict get $frame file] [dict get $frame line]]
  }
  set file [file normalize $::mode_sdc]
  set lines [split [read [set source [open $file]]] \n]
  close $source
  set first [string trim [lindex [split [dict get $frame cmd] \n] 0]]
  set start [expr {[dict exists $cursor $file] ? [dict get $cursor $file] : 0}]
  for {set index $start} {$index < [llength $lines]} {incr index} {
    if {[string trim [lindex $lines $index]] eq $first} {
      dict set cursor $file [expr {$index + 1}]
      return [list $file [expr {$index + 1}]]
    }
  }
  error "$first: not found in $file"
}

foreach command $::view_sdc::commands {
  rename $command ::view_sdc::original_$command
  proc $command {args} [format {
    set place [::view_sdc::where [info frame -1]]
    lappend ::view_sdc::records [list %1$s {*}$place [lmap arg $args { ::view_sdc::names $arg }]]
    uplevel 1 [list ::view_sdc::original_%1$s {*}$args]
  } $command]
}
read_sdc $mode_sdc
foreach command $::view_sdc::commands {
  rename $command {}
  rename ::view_sdc::original_$command $command
}
set_propagated_clock [all_clocks]

write_sdc -map_hpins $work/$design.$mode.body.sdc

# Comments above a line
# The reason is the comment block right above the command; the interface is the first line
# of the nearest comment block above it.
proc file_lines {file} {
  set source [open $file]
  set lines [split [read $source] \n]
  close $source
  return $lines
}

proc reason {file line} {
  set lines [file_lines $file]
  set block {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {![string match #* $text]} break
    set block [linsert $block 0 [string trim [string range $text 1 end]]]
  }
  return $block
}

proc interface {file line} {
  set lines [file_lines $file]
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {[string match #* $text]} {
      while {$index > 0 && [string match #* [string trim [lindex $lines $index-1]]]} { incr index -1 }
      return [string trim [string range [string trim [lindex $lines $index]] 1 end]]
    }
  }
  return ""
}

# Port names with whole buses folded, such as pix_data[47:0]
proc fold_ports {names} {
  set buses {}
  set folded {}
  foreach name $names {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      lappend folded $name
    }
  }
  dict for {base bits} $buses {
    set width [llength [get_ports -quiet $base\[*\]]]
    if {[llength $bits] == $width} {
      lappend folded "$base\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
    } else {
      foreach bit [lsort -integer $bits] { lappend folded "$base\[$bit\]" }
    }
  }
  return $folded
}

proc relative {file} {
  set root [file normalize [pwd]]
  set file [file normalize $file]
  if {[string first $root/ $file] == 0} { return [string range $file [string length $root/] end] }
  return $file
}

# Budgets
set unexplained {}
set budgets {}
set references {}
foreach record $::view_sdc::records {
  lassign $record command file line arguments
  if {$command ni {set_input_delay set_output_delay}} continue
  set clock -
  set reference -
  set side both
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set arg [lindex $arguments $index]
    switch -- $arg {
      -clock { set clock [lindex $arguments [incr index]] }
      -reference_pin { set reference [lindex $arguments [incr index]] }
      -max - -min { set side [string range $arg 1 end] }
      -add_delay - -rise - -fall - -clock_fall - -network_latency_included - -source_latency_included {}
      default { lappend positional $arg }
    }
  }
  if {[llength $positional] != 2} {
    error "$command at [relative $file]:$line: unread arguments $arguments"
  }
  lassign $positional value ports
  set kind [expr {$command eq "set_input_delay" ? "in" : "out"}]
  set label [interface $file $line]
  if {$label eq ""} { lappend unexplained "$command at [relative $file]:$line" }
  set key [list $label $clock $kind [lsort $ports]]
  dict set budgets $key $side $value
  if {$reference ne "-"} { dict set references $clock [lindex $reference 0] }
}

# Early and late arrival of a rising clock at a pin, at one corner
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] at $corner"
  }
  return [list $early $late]
}

# Header
set title [string trim [string range [lindex [file_lines $mode_sdc] 0] 1 end]]
set header {}
lappend header "# $design in [string tolower $title 0 0], against the routed netlist"
lappend header "# Written from [relative $mode_sdc] on $results/final.odb with the SPEF of the slow, typical and fast corners."
lappend header "#"
lappend header "# Port budgets in ns, counted from the clock's arrival at the reference pin below"
lappend header [format "#   %-28s %-5s %-4s %7s %7s  %s" Interface Clock Kind Max Min Ports]
dict for {key sides} $budgets {
  lassign $key label clock kind ports
  set max [expr {[dict exists $sides max] ? [dict get $sides max] : [dict get $sides both]}]
  set min [expr {[dict exists $sides min] ? [dict get $sides min] : [dict get $sides both]}]
  lappend header [format "#   %-28s %-5s %-4s %7.3f %7.3f  %s" $label $clock $kind $max $min [join [fold_ports $ports]]]
}
lappend header "#"
lappend header "# Reference pins: the register nearest the clock's mean arrival at every corner, with its"
lappend header "# early and late arrival and the mean over the clock's registers, in ns"
dict for {clock pin} $references {
  lappend header "#   $clock: $pin"
  foreach corner $corners {
    lappend header [format "#     %-4s early %.3f late %.3f mean %.3f" $corner \
      {*}[clock_arrival [get_pins $pin] $clock $corner] [mean_clock_arrival $clock $corner]]
  }
}
lappend header "#"
lappend header "# Exceptions and their reasons"
foreach record $::view_sdc::records {
  lassign $record command file line arguments
  if {$command in {set_input_delay set_output_delay}} continue
  set why [reason $file $line]
  if {![llength $why]} { lappend unexplained "$command at [relative $file]:$line" }
  lappend header "#   $command [join [lmap arg $arguments { expr {[llength $arg] > 1 ? "{$arg}" : $arg} }]] ([relative $file] line $line)"
  foreach text $why { lappend header "#     $text" }
}
if {[llength $unexplained]} {
  puts "FAIL: no comment gives the interface or reason for [join $unexplained {, }]"
  exit 1
}
lappend header "#"

set source [open $work/$design.$mode.body.sdc]
set body [read $source]
close $source
set view [open $views/$design.$mode.sdc w]
puts $view [join $header \n]
puts -nonewline $view $body
close $view
puts "wrote $views/$design.$mode.sdc: [dict size $budgets] budget groups, [llength $::view_sdc::records] constraints recorded"
