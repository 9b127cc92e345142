source [file join [file dirname [info script]] top_geometry.tcl]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]

puts [format "floorplan: tile %.3f x %.3f, writer %.3f x %.3f, line SRAM %.3f x %.3f um" \
  $tile_width $tile_height $writer_width $writer_height $sram_width $sram_height]
puts [format "floorplan: west region %.3f um, tile column at x %.3f, writer at x %.3f" \
  [expr { $tile_x - $core_left }] $tile_x $writer_x]
puts [format "floorplan: tile channels %.3f um, east strip %.3f um" \
  $tile_channel [expr { $core_right - $writer_x - $writer_width }]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $core_width $core_height $die_width $die_height [expr { $die_width / $die_height }]]
