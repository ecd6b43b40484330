# Datapath slices: the register table and the column geometry

# unit, register, count, width, column of bit b, weight of the free rows above the group, and
# the register bits of all lanes as the RTL holds them. Rows run from fetch at the top of a
# column down to accumulate at its bottom.
# window_q[0] is kept in lane 3 alone (lanes 0..2 never read word w-3), and sum_q holds bits
# [26:9] alone (bits 8..0 cannot reach the rounded pixel).
set slice_lanes 4
set slice_columns 16
set slice_table {
  {u_row_fetch   fetch_a_q   1 12 {$b + 1}                   0    48}
  {u_row_fetch   fetch_b_q   1 12 {$b + 1}                   0    48}
  {u_y_blend     blend_q     1 13 {$b}                       2    52}
  {u_x_interp    window_q    7 13 {$b}                       1   325}
  {u_x_interp    tap_q       4 12 {$b}                       0.5 192}
  {u_x_interp    operand_q   4 13 {$b}                       1   208}
  {u_x_interp    product_q   4 25 {min(max($b - 10, 0), 15)} 4   400}
  {u_x_interp    sum_q       1 27 {min(max($b - 10, 0), 15)} 2    72}
  {u_pixel_round pixel_q     1 13 {$b}                       1    52}
  {u_line_accum  acc_read_q  1 16 {$b}                       0.5  64}
  {u_line_accum  acc_sum_q   1 16 {$b}                       1    64}
  {u_line_accum  acc_wdata_q 1 16 {$b}                       0.5  64}
}

# Lanes span the middle band from the west edge to the register file at the east end
set slice_west_margin 20.0
set slice_east_reserve 250.0
set slice_flops_per_row 2

# SRAM read-data registers sit next to their macro's data pins
set read_data_register rdata_q
set read_data_pin A_DOUT
set read_data_limit 50.0

# Slice of a register from its name: {group lane column}, or {} if it is no slice register
proc slice_of {name} {
  set name [string map {\\ {}} $name]
  if {![regexp {(?:^|[./])(u_\w+)[./]g_lane\[(\d+)\][./](\w+)((?:\[\d+\])+)} $name -> unit lane register indices]} {
    return {}
  }
  set group 0
  foreach row $::slice_table {
    lassign $row row_unit row_register count width rule
    if {$unit eq $row_unit && $register eq $row_register} {
      set index [regexp -all -inline {\d+} $indices]
      if {[llength $index] == 2} {
        lassign $index element b
      } elseif {[llength $index] == 1} {
        set element [expr {[lindex $index 0] / $width}]
        set b [expr {[lindex $index 0] % $width}]
      } else {
        return {}
      }
      if {$element >= $count || $lane >= $::slice_lanes} {
        return {}
      }
      return [list $group $lane [expr $rule]]
    }
    incr group
  }
  return {}
}

# West and east edge of a slice column, in microns
proc slice_span {block lane column} {
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / 1000.0 + $::slice_west_margin}]
  set x1 [expr {[$core xMax] / 1000.0 - $::slice_east_reserve}]
  set pitch [expr {($x1 - $x0) / ($::slice_lanes * $::slice_columns)}]
  set index [expr {$lane * $::slice_columns + $column}]
  return [list [expr {$x0 + $index * $pitch}] [expr {$x0 + ($index + 1) * $pitch}]]
}

# Wrapper of an SRAM macro: its instance name without the generate blocks and u_macro
proc wrapper_of {macro_name} {
  return [regsub {([./]g_\w+)*[./]u_macro$} [string map {\\ {}} $macro_name] {}]
}

# Read-data register: {wrapper bit}, or {}
proc read_data_of {name} {
  set name [string map {\\ {}} $name]
  if {![regexp "^(.*)\[./\]$::read_data_register\\\[(\\d+)\\\]" $name -> wrapper bit]} {
    return {}
  }
  return [list $wrapper $bit]
}
