# Scan shift mode of the 135 MHz grade: as the release, with the grade's bound on crossings

set constraints_dir [file dirname [info script]]

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Shift
# Shift mode times only the chains: scan_en selects the scan inputs of every register and opens
# every clock gate, and scan_mode takes rst_n straight to the registers.
set_case_analysis 1 [get_ports scan_en]
# See above: scan_mode bypasses the reset synchronizer in test mode.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets inactive while it shifts, so no reset pin changes in this mode.
set_case_analysis 1 [get_ports rst_n]
# See above: hresetn is held inactive too.
set_case_analysis 1 [get_ports hresetn]

source [file join $constraints_dir boundary.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Ports on clk
# Chain 7 holds the hclk domain and chains 0 to 6 the clk domain.
set clk_inputs [get_ports {pix_* enc_* bist_en bist_men bist_wen bist_ren bist_sel[*] bist_addr[*] bist_wdata[*] bist_mask[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {line_* bist_rdata[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 10.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 10.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# Ports on hclk
set hclk_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready scan_in[7]}]
set hclk_outputs [get_ports {hreadyout hrdata[*] hresp irq scan_out[7]}]
set_input_delay {*}$hclk_outside -max 10.0 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 10.0 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_outputs

source [file join $constraints_dir crossings.sdc]
