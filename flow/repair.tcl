# Placement repair at the slow corner, and the placed timing report

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] slice_table.tcl]
set_thread_count $threads

read_views
read_db $results/06_stitch.odb
read_constraints

# Design rules first. Function mode holds scan_en by case analysis, which would leave the
# scan enable with all its loads: the case is lifted for this step so that it gets a tree.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
unset_case_analysis [get_ports $scan_mode_port]

# Port buffers
# Every port gets a buffer of its own, so that no port net also feeds logic (an output
# register's hold mux, the AHB address decode) and the chip sees one known driver or load.
# Timing-driven placement may already have buffered a port's net from far inside, and such a
# buffer is taken out first, so that the port's own buffer lands at the pin.
set far_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![get_property [get_cells [$inst getName]] is_buffer]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > 1000 * $port_buffer_reach} {
      lappend far_buffers [$inst getName]
    }
  }
}
puts "port buffers taken out: [llength $far_buffers]"
if {[llength $far_buffers]} {
  remove_buffers {*}$far_buffers
}
buffer_ports -inputs -outputs
hold_port_nets 1

# With port_buffers_at_pins set, each port's buffer is placed at its pin and locked there, since
# the buffering and the repairs move it toward its loads, far inside
if {$port_buffers_at_pins} {
  set core [[ord::get_db_block] getCoreArea]
  set port_buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![get_property [get_cells [$inst getName]] is_buffer]} continue
      set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
      lappend port_buffers $inst
    }
  }
  detailed_placement
  foreach inst $port_buffers {
    $inst setPlacementStatus LOCKED
  }
  puts "port buffers placed and locked at their pins: [llength $port_buffers]"
}

# Reset tree
source [file join [file dirname [info script]] reset_tree.tcl]
estimate_parasitics -placement

repair_design
set_case_analysis 0 [get_ports $scan_enable]
set_case_analysis 0 [get_ports $scan_mode_port]

# REPAIR_ARGS carries the layout tool's own options of the setup repair
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap {*}[setting REPAIR_ARGS {}]
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# Reports
set report $results/07_repair.timing.rpt
set lines {}
proc figure {label slack target} {
  set verdict [expr {$slack eq "none" ? "none" : $slack >= $target ? "met" : "MISSED"}]
  lappend ::lines [format "%-44s %8s ns  target %5.2f  %s" $label $slack $target $verdict]
}
proc worst {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {$ends eq {}} {
    return "none"
  }
  return [format "%.3f" [get_property [lindex $ends 0] slack]]
}

figure "worst slack" [format "%.3f" [sta::worst_slack -max]] $target_worst_slack
lappend lines [format "%-44s %8.3f ns" "total negative slack" [sta::total_negative_slack -max]]

# SRAM reads: A_DOUT into the read-data register
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
# Clocks are ideal here, so an SRAM clock lead that the tree adds later is taken off the gate
set read_gate [expr {$target_protected_slack - ($sram_clock_lead eq "" ? 0.0 : $sram_clock_lead)}]
foreach macro [lsort $macros] {
  set wrapper [wrapper_of $macro]
  set registers [get_cells -quiet "${wrapper}.${read_data_register}*"]
  figure "sram read $wrapper" [worst -through [get_pins $macro/${read_data_pin}*] -to $registers] \
    $read_gate
}

# Accumulator loop, hop by hop
set acc_rdata [get_cells -quiet "u_acc_mem_b*.${read_data_register}*"]
set acc_read [get_cells -quiet *.acc_read_q*]
set acc_sum [get_cells -quiet *.acc_sum_q*]
set acc_wdata [get_cells -quiet *.acc_wdata_q*]
set acc_pins [get_pins $accumulator_memories/A_DIN*]
figure "loop rdata_q -> acc_read_q" [worst -from $acc_rdata -to $acc_read] $target_protected_slack
figure "loop acc_read_q -> acc_sum_q" [worst -from $acc_read -to $acc_sum] $target_protected_slack
figure "loop acc_sum_q -> acc_wdata_q" [worst -from $acc_sum -to $acc_wdata] $target_protected_slack
figure "loop acc_wdata_q -> SRAM A_DIN" [worst -from $acc_wdata -to $acc_pins] $target_protected_slack

# Crossings that have a full cycle of their own: the window select across lanes, the line
# output to its port registers, row-memory data to the lanes and the kernel taps to the lanes
set window [get_cells -quiet *.window_q*]
set operand [get_cells -quiet *.operand_q*]
set line_ports [get_cells -quiet *.line_*_q*]
set row_rdata [get_cells -quiet "u_row_mem_f*.${read_data_register}*"]
set fetch [get_cells -quiet *.fetch_*_q*]
set taps [get_cells -quiet *.tap_q*]
lappend lines [format "%-44s %8s ns" "crossing window_q -> operand_q" [worst -from $window -to $operand]]
lappend lines [format "%-44s %8s ns" "crossing acc_sum_q -> line port registers" [worst -from $acc_sum -to $line_ports]]
lappend lines [format "%-44s %8s ns" "crossing row rdata_q -> fetch registers" [worst -from $row_rdata -to $fetch]]
lappend lines [format "%-44s %8s ns" "crossing -> lane tap registers" [worst -to $taps]]
lappend lines [format "%-44s %8.3f ns" "worst hold (ideal clocks)" [sta::worst_slack -min]]

# Scan enable tree: buffers, inverters and their largest fanout
set tree_cells 0
set tree_fanout 0
set nets [list [[[ord::get_db_block] findBTerm $scan_enable] getNet]]
while {$nets ne {}} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set cell [get_cells [[$iterm getInst] getName]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      incr tree_cells
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set tree_fanout [expr {max($tree_fanout, $loads)}]
}
lappend lines "scan enable tree: $tree_cells cells, largest fanout $tree_fanout"

# Worst paths over all groups, one per endpoint
set ends [find_timing_paths -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
  -sort_by_slack]
set ends [lrange [lsort -real -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0 [expr {$report_paths - 1}]]
lappend lines "" "worst $report_paths paths: slack, start, end"
foreach end $ends {
  lappend lines [format "%7.3f  %s  %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

report_checks -path_delay max -group_path_count $report_paths -sort_by_slack \
  -fields {fanout capacitance slew} > $results/07_repair.paths.rpt
report_design_area

# Outputs
write_db $results/07_repair.odb
write_def $results/placed.def
write_verilog $results/placed.v
