# A hand-off SDC read back against its netlist: every object that it names must be found

set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/settings.tcl

set netlist $::env(CHECK_NETLIST)
set sdc $::env(CHECK_SDC)
foreach path [list $netlist $sdc] {
  if {![file exists $path]} {
    puts "FAIL: $path is missing"
    exit 1
  }
}
read_views
read_verilog $netlist
link_design [setting CHECK_TOP $design]

# Object queries
# Each pattern of every query is looked up on its own, so that one unmatched name in a list
# is not hidden by the others. Queries with -quiet come from the timer's own commands and
# are left alone.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
set unmatched {}
set looked_up 0
foreach query $queries {
  rename $query ::readback_$query
  proc $query {args} [format {
    if {"-quiet" in $args} {
      return [uplevel 1 [list ::readback_%1$s {*}$args]]
    }
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set arg [lindex $args $index]
      if {$arg in {-of_objects -filter -hsc}} {
        lappend options $arg [lindex $args [incr index]]
      } elseif {[string match -* $arg]} {
        lappend options $arg
      } else {
        lappend patterns {*}$arg
      }
    }
    foreach pattern $patterns {
      incr ::looked_up
      if {[::readback_%1$s -quiet {*}$options $pattern] eq {}} {
        lappend ::unmatched "not found: %1$s $pattern"
      }
    }
    uplevel 1 [list ::readback_%1$s {*}$args]
  } $query]
}
set stopped [catch {read_sdc $sdc} message]
foreach query $queries {
  rename $query {}
  rename ::readback_$query $query
}
if {$stopped} { lappend unmatched "read_sdc stopped: $message" }

puts "[file tail $sdc]: $looked_up object names looked up in [file tail $netlist]"
if {!$looked_up} {
  puts "FAIL: [file tail $sdc] names no object"
  exit 1
}
if {[llength $unmatched]} {
  foreach name [lrange $unmatched 0 19] { puts "FAIL: $name" }
  puts "FAIL: [llength $unmatched] names or commands of [file tail $sdc] do not match [file tail $netlist]"
  exit 1
}
puts "PASS: every object of [file tail $sdc] found in [file tail $netlist]"
