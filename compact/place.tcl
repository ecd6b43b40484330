# Placement, then the spare groups among the placed cells, ahead of scan stitching, the reset
# tree and the clock tree

source flow/place.tcl

# Plan from the placed cells
set spare_dir $results/spares
file mkdir $spare_dir
write_def $spare_dir/placed_for_plan.def
exec python3 spares/plan.py --def $spare_dir/placed_for_plan.def --lef $cell_lef {*}$macro_lefs \
  --synth-netlist $netlist --free-space --clocked-registers --plan-reach $spare_plan_reach \
  --tcl $spare_dir/plan.tcl --json $spare_dir/plan.json >@ stdout
file delete $spare_dir/placed_for_plan.def
source $spare_dir/plan.tcl

# Nets that the spare registers join: the free clock, the reset at the bypass mux and the scan
# enable. The clock and reset trees are built after this stage, so both take them in.
set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [$block findNet clk]
set reset_net [$block findNet [get_full_name [reset_tree_root]]]
set enable_net [$block findNet $scan_enable]
foreach {name net} [list clk $clock_net reset $reset_net $scan_enable $enable_net] {
  if {$net eq "NULL"} { error "spares: no $name net" }
}

# The register file's group puts one of its registers on hclk and hresetn instead, so that an ECO
# in the hclk domain has a register too
set hclk_register [sta::sta_to_db_inst [get_cells u_ahb_regs.ctrl_req_q*]]
set hclk_net [[$hclk_register findITerm CLK] getNet]
set hreset_net [[$hclk_register findITerm RESET_B] getNet]
set hclk_group spare_g01

# Cells of a group start on a small grid around its centre and are legalized together
set spare_cells {}
set tie_nets {}
set registers 0
set hclk_registers 0
foreach group $spare_groups {
  lassign $group group_name centre_x centre_y cells
  set index 0
  foreach cell $cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        lappend tie_nets $net
      }
      [$inst findITerm $pin] connect $net
    }
    if {$master_name eq "sg13g2_sdfrbpq_1"} {
      if {$group_name eq $hclk_group && [string match *_sdfrbpq_0 $name]} {
        [$inst findITerm CLK] connect $hclk_net
        [$inst findITerm RESET_B] connect $hreset_net
        incr hclk_registers
      } else {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm RESET_B] connect $reset_net
        incr registers
      }
      [$inst findITerm SCE] connect $enable_net
    }
    set column [expr {$index % 4}]
    set row [expr {$index / 4}]
    set x [expr {$centre_x + ($column - 1.5) * 8.0}]
    set y [expr {$centre_y + ($row - 2) * $row_height}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend spare_cells $inst
    incr index
  }
}
global_connect

detailed_placement
check_placement

# Later stages keep the spares and their ties. The spare registers stay free, because the stitch
# connects their SCD and the reset tree their RESET_B.
foreach inst $spare_cells {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "spares: [llength $spare_cells] cells in [llength $spare_groups] groups, $registers registers on clk and the reset tree, $hclk_registers on hclk and [$hreset_net getName], all on scan_en"

estimate_parasitics -placement
report_worst_slack -max -digits 3
write_db $results/05_place.odb
