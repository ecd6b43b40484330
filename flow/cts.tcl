# Clock trees for clk and hclk, SRAMs clocked early, post-tree timing repair

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Slow and fast corners
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters { read_liberty -corner fast $kit_srams/lib/${master}_fast_1p32V_m55C.lib }
read_db $results/07_repair.odb
read_constraints
# Clock wires are estimated as routed, on the upper layers, unless a build leaves the layer empty
if {$cts_wire_layer ne ""} {
  set_wire_rc -clock -layer $cts_wire_layer
}

# Tree
# The kit's fanout limit of 8 holds for clock nets too, so leaf clusters stay
# at 8 sinks and the root gets a repeater every cts_buffer_distance along the
# strip (160 um in the release; the builder takes nothing under 40 rows, 151 um).
# CTS_ARGS carries the layout tool's own options, such as its bound on skew.
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -apply_ndr none {*}[setting CTS_ARGS {}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Roots behind clock gates
# The builder gives every clock net that it builds the root buffer, each clock gate's output
# too, where the root drives a few buffers nearby. A build may give those roots a smaller
# buffer; the trunks of clk and hclk keep theirs.
if {$cts_gated_root_buffer ne ""} {
  set block [ord::get_db_block]
  set root_master [[ord::get_db] findMaster $cts_gated_root_buffer]
  set swapped 0
  foreach gate [get_cells -filter "ref_name =~ *lgcp*"] {
    set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    foreach load [get_pins -of_objects $gated -filter "direction == input"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
      if {[string match clkbuf_0_* [$inst getName]] && [[$inst getMaster] getName] eq $cts_root_buffer} {
        $inst swapMaster $root_master
        incr swapped
      }
    }
  }
  puts "roots behind clock gates: $swapped of $cts_root_buffer swapped for $cts_gated_root_buffer"
  estimate_parasitics -placement
}

# Register clock latency at the slow corner, SRAMs left out
proc register_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $::sram_masters} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}

# SRAMs one level up the tree
# The builder balances each SRAM with the registers on a buffer of its own. Its
# clock pins are moved to that buffer's input net and the buffer is removed,
# so the SRAM is clocked one buffer delay early (about 0.15 ns at the slow
# corner, against the 0.3 ns that its read budget allows). Its address and data
# pins have negative setup and can take it.
set block [ord::get_db_block]
set register_mean [register_latency clk]

# The net up the branch from NET whose driver's output is at least LEAD ns ahead of the mean,
# or the root's net if none is. Nets without room for PINS more loads within eight are passed
# over.
proc sram_lead_net {net mean lead {pins 1}} {
  while {1} {
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      return $net
    }
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    if {$loads + $pins <= 8 && $mean - [get_property $driver arrival_max_rise] >= $lead} {
      return $net
    }
    set inst [$driver instance]
    if {![string match sg13g2_buf_* [get_property $inst ref_name]]} {
      return $net
    }
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  }
}
puts [format "clk register latency (slow) %.3f ns" $register_mean]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
foreach name $macros {
  set clock_pins [get_pins -of_objects [get_cells $name] -filter "is_clock"]
  if {![llength $clock_pins]} continue
  set leaf [get_nets -of_objects [lindex $clock_pins 0]]
  set driver [lindex [get_pins -of_objects $leaf -filter "direction == output"] 0]
  set buffer [$driver instance]
  set leaf_loads [get_pins -of_objects $leaf -filter "direction == input"]
  if {![string match sg13g2_buf_* [get_property $buffer ref_name]]} {
    puts "WARNING: $name is clocked from [get_full_name $driver], not from a tree buffer, and stays there"
    continue
  }
  set parent [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
  set buffer_input $parent
  # With a lead set, further up the branch: the first net whose driver is that far ahead
  # A walk that counts one pin finds nets with room for A_CLK alone, and A_BIST_CLK then
  # keeps the SRAM on its own buffer; sram_lead_room_for_pins counts both.
  if {$::sram_clock_lead ne ""} {
    set pins [expr {$::sram_lead_room_for_pins ? [llength $clock_pins] : 1}]
    set parent [sram_lead_net $parent $register_mean $::sram_clock_lead $pins]
  }
  set alone [expr {[llength $leaf_loads] == [llength $clock_pins]}]
  set parent_loads [llength [get_pins -of_objects $parent -filter "direction == input"]]
  set fanout [expr {$parent_loads + [llength $clock_pins] - ($alone && $parent eq $buffer_input ? 1 : 0)}]
  if {$fanout > 8} {
    puts "WARNING: $name stays on its own tree buffer: [get_full_name $parent] would drive $fanout pins"
    continue
  }
  foreach pin $clock_pins {
    disconnect_pin [get_full_name $leaf] $pin
    connect_pin [get_full_name $parent] $pin
  }
  if {$alone} {
    set buffer_name [get_full_name $buffer]
    disconnect_pin [get_full_name $buffer_input] [get_pins $buffer_name/A]
    delete_instance $buffer_name
    delete_net [get_full_name $leaf]
  }
  estimate_parasitics -placement
  set arrival [get_property [lindex $clock_pins 0] arrival_max_rise]
  puts [format "%s clocked from %s at %.3f ns, %.3f ns before the register mean" \
    $name [get_full_name $parent] $arrival [expr {$register_mean - $arrival}]]
}
detailed_placement

# Constraints again, against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair at both corners
# Hold into the SRAMs' address and data pins is long (up to 1.38 ns at the slow
# corner), and a margin of 0.03 ns has been seen to leave nothing at sign-off,
# so hold is repaired to 0.1 ns.
set hold_margin 0.1
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# Reports
set reports $results/reports
file mkdir $reports
foreach corner {slow fast} {
  report_clock_skew -corner $corner > $reports/cts_skew_$corner.rpt
  report_clock_latency -corner $corner > $reports/cts_latency_$corner.rpt
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold_$corner.rpt
  puts "cts $corner worst setup and hold:"
  report_checks -corner $corner -path_delay max -format end -group_path_count 1
  report_checks -corner $corner -path_delay min -format end -group_path_count 1
}

write_db $results/08_cts.odb
