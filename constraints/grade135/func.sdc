# Function mode of the 135 MHz grade: the release's function-mode constraints with clk at 7.407 ns

set constraints_dir [file dirname [info script]]

# Clocks
create_clock -name clk -period 7.407 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test pins held off
# Scan shift and the reset synchronizer bypass are test features, so function mode holds them off.
set_case_analysis 0 [get_ports scan_en]
# scan_mode low keeps rst_n behind its synchronizer.
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraints_dir boundary.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Pixel input
set pixel_inputs [get_ports {pix_valid pix_sof pix_sor pix_data[*]}]
set_input_delay {*}$clk_outside -max 3.3 $pixel_inputs
set_input_delay {*}$clk_outside -min 0.0 $pixel_inputs

# Encoder error
set encoder_inputs [get_ports {enc_valid enc_x[*] enc_y[*]}]
set_input_delay {*}$clk_outside -max 4.2 $encoder_inputs
set_input_delay {*}$clk_outside -min 0.0 $encoder_inputs

# Line output
set line_outputs [get_ports {line_valid line_sol line_eol line_partial line_data[*]}]
set_output_delay {*}$clk_outside -max 3.3 $line_outputs
set_output_delay {*}$clk_outside -min 0.0 $line_outputs

# SRAM BIST
set bist_inputs [get_ports {bist_en bist_men bist_wen bist_ren bist_sel[*] bist_addr[*] bist_wdata[*] bist_mask[*]}]
set_input_delay {*}$clk_outside -max 4.0 $bist_inputs
set_input_delay {*}$clk_outside -min 0.0 $bist_inputs
set_output_delay {*}$clk_outside -max 4.0 [get_ports {bist_rdata[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {bist_rdata[*]}]

# AHB-Lite and interrupt
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp irq}]
set_input_delay {*}$hclk_outside -max 9.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 9.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# Scan ports
# The chains carry nothing in function mode, but their ports stay timed there, and the shift
# paths get their hold checks too. They sit on the east edge, so they take the budgets of
# their neighbours: the BIST bus for the clk chains 0 to 6 and AHB for the hclk chain 7.
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 4.0 $scan_clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_clk_inputs
set_output_delay {*}$clk_outside -max 4.0 $scan_clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $scan_clk_outputs
set_input_delay {*}$hclk_outside -max 9.0 [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max 9.0 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[7]}]

source [file join $constraints_dir crossings.sdc]
