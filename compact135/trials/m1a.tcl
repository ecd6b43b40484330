# Run M1a: release 3.1's settings with the 135 MHz grade's constraints and placement gate

source compact31/settings.tcl
set sdc_file [setting FLOW_SDC constraints/grade135/func.sdc]
set target_worst_slack -0.37
