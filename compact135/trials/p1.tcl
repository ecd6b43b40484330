# Probe P1: the SRAM lead at 0.30 ns with the walk counting one clock pin, and the spare plan's
# reach at 200 um, on release 3.1's settings with the grade's constraints

source compact135/trials/m1a.tcl
set sram_clock_lead 0.30
set sram_clock_lead_window {0.25 0.75}
set spare_plan_reach 200
