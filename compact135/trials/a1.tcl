# Attempt 1: the SRAM lead with both clock pins counted, Metal2's share and the spare plan's
# reach, on release 3.1's settings with the grade's constraints

source compact135/trials/m1a.tcl
set sram_clock_lead 0.30
set sram_lead_room_for_pins 1
set sram_clock_lead_window {0.25 0.75}
set route_adjustments {Metal1 0.20 Metal2 0.40 Metal3 0.05 Metal4 0.10 Metal5 0.05}
set spare_plan_reach 200
