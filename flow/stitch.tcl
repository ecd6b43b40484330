# Scan chains stitched by location, one clock per chain

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_views
read_db $results/05_place.odb
read_constraints

set block [ord::get_db_block]

# Clock root of a net: through clock gates and buffers back to a port
set roots [dict create]
proc clock_root {net} {
  set start [$net getName]
  if {[dict exists $::roots $start]} {
    return [dict get $::roots $start]
  }
  set root ""
  for {set depth 0} {$net ne "NULL" && $root eq "" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  dict set ::roots $start $root
  return $root
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Scan flops by clock
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "no clock port found for [$inst getName]"
  }
  lassign [centre $inst] x y
  dict lappend by_clock $root [list $x $y $inst]
}
dict for {clock flops} $by_clock {
  puts "Scan flops on $clock: [llength $flops]"
}

# Snake through stripes of a strip, west to east, then back
proc snake {flops} {
  set stripes [dict create]
  foreach flop $flops {
    set stripe [expr {int(floor([lindex $flop 1] / $::scan_stripe_height))}]
    dict lappend stripes $stripe $flop
  }
  set order {}
  set forward 1
  foreach stripe [lsort -integer -decreasing [dict keys $stripes]] {
    set sorted [lsort -real -index 0 [dict get $stripes $stripe]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set forward [expr {!$forward}]
  }
  return $order
}

# Chains per clock: the clock's flops cut into strips of equal count along x
set chains [dict create]
foreach clock [lsort -unique $scan_chain_clocks] {
  set indices {}
  for {set i 0} {$i < $scan_chains} {incr i} {
    if {[lindex $scan_chain_clocks $i] eq $clock} {
      lappend indices $i
    }
  }
  if {![dict exists $by_clock $clock]} {
    error "no scan flop on $clock"
  }
  set flops [lsort -real -index 0 [dict get $by_clock $clock]]
  set count [llength $indices]
  set total [llength $flops]
  foreach index $indices k [lsearch -all $indices *] {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    dict set chains $index [lmap flop [snake [lrange $flops $first $last]] {lindex $flop 2}]
  }
}
set other [dict keys [dict remove $by_clock {*}[lsort -unique $scan_chain_clocks]]]
if {$other ne {}} {
  error "scan flops on clocks without a chain: $other"
}

proc no_tail {inst} {
  foreach pattern $::scan_no_tail {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Stitching
for {set i 0} {$i < $scan_chains} {incr i} {
  set chain [dict get $chains $i]

  # A synchronizer's first stage never ends a chain
  set tail [expr {[llength $chain] - 1}]
  while {$tail >= 0 && [no_tail [lindex $chain $tail]]} {
    incr tail -1
  }
  if {$tail < 0} {
    error "chain $i holds only synchronizer stages"
  }
  set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
  dict set chains $i $chain

  set scan_in [$block findBTerm "$scan_in_port\[$i\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$i\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $net
    set net [output_net $inst]
  }

  # The RTL ties scan_out low; the tie goes and the last flop drives the port
  set scan_out [$block findBTerm "$scan_out_port\[$i\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach tie $ties {
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  puts [format "Chain %d on %s: %d flops, last %s" $i [lindex $scan_chain_clocks $i] [llength $chain] \
    [[lindex $chain end] getName]]
}

write_db $results/06_stitch.odb
