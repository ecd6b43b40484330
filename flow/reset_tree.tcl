# Reset tree of the synchronized rst_n, sourced by repair.tcl ahead of repair_design

set block [ord::get_db_block]
set root_net [sta::sta_to_db_net [reset_tree_root]]
set mux [[$root_net getFirstOutput] getInst]

# Loads, and the buffers that synthesis put in front of them
set loads {}
set old_buffers {}
set nets [list $root_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [sta::db_inst_to_sta $inst]
    if {[get_property $cell is_inverter]} {
      error "reset tree: inverter [$inst getName] on the synchronized reset"
    }
    if {[get_property $cell is_buffer]} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm X] getNet]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $iterm]
  }
}
if {![llength $loads]} {
  error "reset tree: [$root_net getName] reaches no load"
}

# Old buffers out
foreach item $loads {
  [lindex $item 2] disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Bisection depth
# Every split halves a group along its longer side, so groups of one depth hold equal counts
# of loads. Leaves take at most reset_tree_fanout loads, and each level above takes
# reset_tree_fanout groups of the one below, which needs a fanout that is a power of two.
set depth 0
while {[llength $loads] > $reset_tree_fanout << $depth} {
  incr depth
}
set level_bits [expr {int(round(log($reset_tree_fanout) / log(2)))}]

proc bisect {items depth} {
  if {$depth == 0} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] [expr {$depth - 1}]] \
    [bisect [lrange $sorted $half end] [expr {$depth - 1}]]]
}

proc centre {items} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# Each group gets a buffer at its centre that drives the group's pins on a net of its own
proc add_buffer {master name x y children} {
  set inst [odb::dbInst_create $::block $master reset_tree_$name]
  set net [odb::dbNet_create $::block reset_tree_net_$name]
  set ux [expr {round($x * 1000 - [$master getWidth] / 2.0)}]
  set uy [expr {round($y * 1000 - [$master getHeight] / 2.0)}]
  $inst setLocation $ux $uy
  $inst setPlacementStatus PLACED
  [$inst findITerm X] connect $net
  foreach child $children {
    [lindex $child 2] connect $net
  }
  lappend ::tree_objects $inst $net
  return [list $x $y [$inst findITerm A]]
}

# Levels, leaves first
set tree_objects [list $root_net]
set groups [bisect $loads $depth]
set level 0
set buffer_count 0
set level_sizes {}
while {1} {
  set cell [lindex $reset_tree_cells [expr {min($level, [llength $reset_tree_cells] - 1)}]]
  set master [[ord::get_db] findMaster $cell]
  set nodes {}
  foreach group $groups {
    lassign [centre $group] x y
    lappend nodes [add_buffer $master ${level}_[llength $nodes] $x $y $group]
  }
  incr buffer_count [llength $nodes]
  lappend level_sizes "[llength $nodes] $cell"
  if {[llength $nodes] == 1} break
  set span [expr {min(1 << $level_bits, [llength $nodes])}]
  # The top levels may pair their nodes instead, so that each buffer stands halfway between its
  # two children and the long top branches come out equal
  if {$reset_tree_top_fanout ne "" && [llength $nodes] <= (1 << $level_bits)} {
    set span [expr {min($reset_tree_top_fanout, [llength $nodes])}]
  }
  set groups {}
  for {set first 0} {$first < [llength $nodes]} {incr first $span} {
    lappend groups [lrange $nodes $first [expr {$first + $span - 1}]]
  }
  incr level
}
[lindex [lindex $nodes 0] 2] connect $root_net

# Release delay
# Delay cells between the last stage and the mux's function input set the release later in
# the cycle. The tree alone reaches its nearest loads about 0.3 ns after the mux at the fast
# corner, which leaves removal the narrow side while recovery has some 6 ns to spare. The
# scan bypass from rst_n is not delayed.
set stage_pin [get_pins -of_objects [get_cells $reset_sync_last] -filter "direction == output"]
set net [sta::sta_to_db_net [get_nets -of_objects $stage_pin]]
set mux_input [lindex [lmap iterm [$mux getITerms] {
  expr {[$iterm getNet] eq $net ? $iterm : [continue]}
}] 0]
$mux_input disconnect
set delay_cells {}
foreach cell $reset_release_delay {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] reset_release_[llength $delay_cells]]
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block reset_release_net_[llength $delay_cells]]
  [$inst findITerm X] connect $net
  lappend delay_cells $inst
  lappend tree_objects $inst $net
}
$mux_input connect $net

# Held from here on
# Repair and the clock tree builder leave dont_touch cells and nets alone. The mark is set
# only once every pin is connected, because the database refuses to connect a held instance.
foreach object $tree_objects {
  $object setDoNotTouch 1
}

# Synchronizer beside the root
# The mux, the delay cells and both stages are moved next to the root buffer, so that the
# tree starts at the centre of its loads. rst_n then crosses half the core height from its
# north pin to the synchronizer, on a net that repair may buffer.
lassign [lindex $nodes 0] root_x root_y
set moved [list $mux {*}$delay_cells]
foreach cell [get_cells $reset_sync_cells] {
  lappend moved [sta::sta_to_db_inst $cell]
}
foreach inst $moved {
  set master [$inst getMaster]
  $inst setLocation [expr {round($root_x * 1000 - [$master getWidth] / 2.0)}] \
    [expr {round($root_y * 1000 - [$master getHeight] / 2.0)}]
}

detailed_placement
global_connect

puts "reset tree: [llength $loads] loads, [llength $old_buffers] buffers removed, $buffer_count placed"
puts "reset tree levels, leaves first: [join $level_sizes {, }]"
puts [format "reset tree root at %.1f %.1f um" $root_x $root_y]
