# Every cell on a port's net within reach of the port's pin

set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/settings.tcl

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Distance from the pin to the cell's origin, along x plus along y. The clock ports are left to
# the tree builder and the antenna diodes sit at the pins by construction.
set failures 0
set checked 0
set worst_distance 0.0
set worst_name none
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    puts "FAIL: [$bterm getName] has no placed pin"
    incr failures
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    incr checked
    if {$distance > $worst_distance} {
      set worst_distance $distance
      set worst_name "[$bterm getName] ([$inst getName])"
    }
    if {$distance > $port_buffer_reach} {
      puts [format "FAIL: %s drives or loads %s %.1f um from its pin" [$bterm getName] [$inst getName] $distance]
      incr failures
    }
  }
}
puts [format "port cells: %d checked, farthest %.1f um at %s, limit %.1f um" $checked $worst_distance \
  $worst_name $port_buffer_reach]
if {$checked == 0} {
  puts "FAIL: no port cell found"
  exit 1
}
if {$failures > 0} {
  puts "FAIL: $failures port cells beyond reach"
  exit 1
}
puts "PASS port cells within reach"
