# Worst slow-corner setup path to each listed endpoint, timed as one stage of the flow times it

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "path compare: $name is not set"
  }
  return $::env($name)
}

set stage_db [required_env PATH_COMPARE_DB]
set stage [required_env PATH_COMPARE_STAGE]
set endpoint_file [required_env PATH_COMPARE_ENDPOINTS]
set route_file [setting PATH_COMPARE_ROUTES ""]
set out_file [required_env PATH_COMPARE_OUT]

# Design and constraints as the stage reads them
switch -- $stage {
  placed {
    read_views
    read_db $stage_db
    read_constraints
    estimate_parasitics -placement
    set corner {}
  }
  tree {
    define_corners slow fast
    foreach lib $slow_libs { read_liberty -corner slow $lib }
    read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach master $sram_masters { read_liberty -corner fast $kit_srams/lib/${master}_fast_1p32V_m55C.lib }
    read_db $stage_db
    # The tree stage reads its constraints before the tree and again after it, so both reads are
    # repeated here
    read_constraints
    if {$cts_wire_layer ne ""} {
      set_wire_rc -clock -layer $cts_wire_layer
    }
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set corner {-corner slow}
  }
  routed {
    define_corners slow fast
    foreach lib $slow_libs { read_liberty -corner slow $lib }
    read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach master $sram_masters { read_liberty -corner fast $kit_srams/lib/${master}_fast_1p32V_m55C.lib }
    read_db $stage_db
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set base [file rootname $stage_db]
    foreach spef_corner {slow fast} {
      if {![file exists $base.$spef_corner.spef]} {
        error "path compare: no $base.$spef_corner.spef beside the routed database"
      }
      read_spef -corner $spef_corner $base.$spef_corner.spef
    }
    set corner {-corner slow}
  }
  default {
    error "path compare: stage $stage is none of placed, tree, routed"
  }
}

# Capacitance in fF, as sign-off reports it
set_cmd_units -time ns -capacitance fF

# Report parsing
# A row's figures are right-aligned under the header's words, so each number goes to the column
# whose header ends nearest to it.
proc column_ends {header} {
  set ends {}
  foreach word {Fanout Cap Slew Delay Time} {
    set at [string first $word $header]
    if {$at < 0} {
      error "path compare: no $word column in the path report"
    }
    dict set ends $word [expr {$at + [string length $word] - 1}]
  }
  return $ends
}

proc row_kind {description} {
  switch -glob -- $description {
    "clock * (rise edge)" - "clock * (fall edge)" - max_delay - min_delay { return edge }
    "clock source latency" - "clock network delay*" { return latency }
    "input external delay" - "output external delay" { return external }
    "clock uncertainty" { return uncertainty }
    "clock reconvergence pessimism" { return crpr }
    "library setup time" - "library recovery time" - "* setup time" { return setup }
    default { return other }
  }
}

# Rows of one path: section (launch, data, capture), pin or label, kind, edge and figures
proc path_rows {text} {
  set lines [split $text \n]
  set header [lsearch -inline -regexp $lines {^\s*Fanout\s+Cap\s+Slew\s+Delay\s+Time}]
  if {$header eq ""} {
    error "path compare: no path report header in:\n$text"
  }
  set ends [column_ends $header]
  regexp -line {^Startpoint: (\S+)} $text -> startpoint
  set section launch
  set rows {}
  set slack ""
  foreach line $lines {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} break
    if {[string match "*data arrival time" $line]} {
      if {$section in {launch data}} { set section capture }
      continue
    }
    if {[string match "*data required time" $line]} {
      set section done
      continue
    }
    if {$section eq "done"} continue
    set figures {}
    set rest ""
    foreach range [regexp -all -inline -indices {\S+} $line] {
      lassign $range from to
      set token [string range $line $from $to]
      if {$rest eq "" && [string is double -strict $token]} {
        set best ""
        dict for {word end} $ends {
          if {$best eq "" || abs($end - $to) < abs([dict get $ends $best] - $to)} { set best $word }
        }
        dict set figures $best $token
      } else {
        set rest [string trim [string range $line $from end]]
        break
      }
    }
    if {$rest eq "" || ![dict exists $figures Time]} continue
    foreach word {Fanout Cap Slew Delay} {
      if {![dict exists $figures $word]} { dict set figures $word "" }
    }
    set edge ""
    set cell ""
    if {[regexp {^([\^v])\s+(\S+)(?:\s+\((\S+)\))?} $rest -> edge pin cell]} {
      if {$cell eq "in"} {
        set kind port
      } elseif {[dict get $figures Cap] ne ""} {
        set kind cell
      } else {
        set kind net
      }
      set on_start [expr {$pin eq $startpoint || [string first $startpoint/ $pin] == 0}]
      if {$section eq "launch" && $kind ne "net" && $on_start} {
        set section data
      }
      if {$cell in {in out}} { set cell port }
    } else {
      set pin $rest
      set kind [row_kind $rest]
    }
    lappend rows [list $section $pin $kind $edge [dict get $figures Delay] [dict get $figures Time] \
      [dict get $figures Slew] [dict get $figures Cap] $cell]
  }
  if {$slack eq ""} {
    error "path compare: no slack line in:\n$text"
  }
  return [list $startpoint $slack $rows]
}

proc sum_of {rows sections kinds} {
  set total 0.0
  foreach row $rows {
    lassign $row section pin kind edge delay
    if {$section in $sections && $kind in $kinds && $delay ne ""} {
      set total [expr {$total + $delay}]
    }
  }
  format %.4f $total
}

proc emit {channel args} {
  puts $channel [join $args \t]
}

# One path as TSV rows: its figures first, then its rows
proc write_path {channel endpoint label text} {
  lassign [path_rows $text] startpoint slack rows
  emit $channel $endpoint $label summary $startpoint slack "" $slack
  emit $channel $endpoint $label summary "" launch_latency "" [sum_of $rows launch {latency port cell net}]
  emit $channel $endpoint $label summary "" capture_latency "" [sum_of $rows capture {latency port cell net}]
  foreach kind {uncertainty crpr setup external} {
    emit $channel $endpoint $label summary "" $kind "" [sum_of $rows {launch data capture} $kind]
  }
  foreach row $rows {
    emit $channel $endpoint $label {*}$row
  }
}

proc read_lines {path} {
  set channel [open $path]
  set lines {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} { lappend lines [string trim $line] }
  }
  close $channel
  return $lines
}

proc find_pin {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} { set found [get_ports -quiet $name] }
  return $found
}

set report_options [list -path_delay max -format full_clock_expanded -fields {slew cap fanout input_pin} \
  -digits 4 {*}$corner]
set endpoints [read_lines $endpoint_file]
if {![llength $endpoints]} {
  error "path compare: $endpoint_file lists no endpoint"
}

set channel [open $out_file w]
emit $channel endpoint path section pin kind edge delay time slew cap cell
emit $channel * * stage $stage_db $stage

# Derates as the timer holds them
set sdc_copy $out_file.sdc
write_sdc -no_timestamp $sdc_copy
foreach line [read_lines $sdc_copy] {
  if {[regexp {^set_timing_derate\s+(.*)\s+(\S+)$} $line -> options factor]} {
    emit $channel * * derate $options derate "" $factor
  }
}
file delete $sdc_copy

# Worst path to each endpoint
set found 0
foreach name $endpoints {
  set pin [find_pin $name]
  if {$pin eq ""} {
    emit $channel $name worst summary "" absent
    puts "path compare: $name is not in this netlist"
    continue
  }
  if {![llength [find_timing_paths -path_delay max -to $pin {*}$corner]]} {
    emit $channel $name worst summary "" unconstrained
    puts "path compare: no setup path ends at $name"
    continue
  }
  with_output_to_variable text { report_checks -to $pin {*}$report_options }
  write_path $channel $name worst $text
  incr found
}

# Sign-off's own route to an endpoint, where one is given: its start, then each pin with its edge
set routes 0
if {$route_file ne ""} {
  foreach line [read_lines $route_file] {
    set fields [split $line \t]
    set name [lindex $fields 0]
    set from [lindex $fields 1]
    set through [lrange $fields 2 end-1]
    set to [lindex $fields end]
    set missing {}
    foreach pin [concat [list $from] [lmap step [concat $through [list $to]] { string range $step 1 end }]] {
      if {[find_pin $pin] eq ""} { lappend missing $pin }
    }
    if {[llength $missing]} {
      emit $channel $name route summary [lindex $missing 0] missing "" [llength $missing]
      continue
    }
    set options [list -from [find_pin $from]]
    foreach step $through {
      set side [expr {[string index $step 0] eq "^" ? "-rise_through" : "-fall_through"}]
      lappend options $side [find_pin [string range $step 1 end]]
    }
    set side [expr {[string index $to 0] eq "^" ? "-rise_to" : "-fall_to"}]
    lappend options $side [find_pin [string range $to 1 end]]
    if {![llength [find_timing_paths -path_delay max {*}$options {*}$corner]]} {
      emit $channel $name route summary "" nopath
      continue
    }
    with_output_to_variable text { report_checks {*}$options {*}$report_options }
    write_path $channel $name route $text
    incr routes
  }
}
close $channel
puts "path compare: $found of [llength $endpoints] endpoints timed, $routes routes, written to $out_file"
