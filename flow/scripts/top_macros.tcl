source [file join [file dirname [info script]] top_geometry.tcl]

proc place_fixed { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "macros: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# tile column, tile 0 at the north
foreach tile $tiles y $tile_ys {
  place_fixed $tile $tile_x $y R0
}

place_fixed $writer $writer_x $writer_y R0

# Left halves in the middle row, ring segments above and below. The west
# column is mirrored so that both columns face the channel with their pins.
set sram_rows [list [lrange $srams 2 3] [lrange $srams 0 1] [lrange $srams 4 5]]
set row 0
foreach pair $sram_rows {
  set y [expr { $stack_y + (2 - $row) * $sram_pitch }]
  place_fixed [lindex $pair 0] $sram_west_x $y MY
  place_fixed [lindex $pair 1] $sram_east_x $y R0
  incr row
}
