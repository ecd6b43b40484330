# Slice registers in their columns and in order along the long axis

set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/settings.tcl
source $flow/slice_table.tcl

# The placed or routed layout: CHECK_DEF, or CHECK_DB for a database of the same tool
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
}
set block [ord::get_db_block]

set failures 0
set found [dict create]
set columns [dict create]
foreach inst [$block getInsts] {
  set slice [slice_of [$inst getName]]
  if {$slice eq {}} {
    continue
  }
  lassign $slice group lane column
  dict incr found $group
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  lassign [slice_span $block $lane $column] x0 x1
  if {![$inst isPlaced]} {
    puts "FAIL unplaced [$inst getName]"
    incr failures
  } elseif {$x < $x0 || $x >= $x1} {
    puts [format "FAIL column %s: lane %d column %d spans %.2f..%.2f, centre at %.2f" \
      [$inst getName] $lane $column $x0 $x1 $x]
    incr failures
  }
  dict lappend columns [expr {$lane * $slice_columns + $column}] $x
}

# Order: every register of a column lies west of every register of the next one
set keys [lsort -integer [dict keys $columns]]
foreach west [lrange $keys 0 end-1] east [lrange $keys 1 end] {
  set west_max [tcl::mathfunc::max {*}[dict get $columns $west]]
  set east_min [tcl::mathfunc::min {*}[dict get $columns $east]]
  if {$west_max >= $east_min} {
    puts [format "FAIL order: column %d reaches %.2f, column %d starts at %.2f" $west $west_max $east $east_min]
    incr failures
  }
}

# Registers of the table: every bit that the RTL holds, no more and no fewer
set group 0
set total 0
foreach row $slice_table {
  lassign $row unit register count width rule weight expected
  set have [expr {[dict exists $found $group] ? [dict get $found $group] : 0}]
  incr total $have
  puts [format "%-14s %-12s %5d of %5d" $unit $register $have $expected]
  if {$have != $expected} {
    puts "FAIL count: $unit $register has $have slice registers, the table gives $expected"
    incr failures
  }
  incr group
}

puts "Slice registers: $total, misses: $failures"
if {$total == 0 || $failures > 0} {
  puts "FAIL slice check"
  exit 1
}
puts "PASS slice check"
