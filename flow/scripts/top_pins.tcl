source [file join [file dirname [info script]] top_geometry.tcl]

# ports matching the patterns, each bus in bit order
proc ports_matching { patterns } {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend matched [$bterm getName]
      }
    }
    foreach name [lsort -dictionary $matched] {
      if { [lsearch -exact $ports $name] < 0 } {
        lappend ports $name
      }
    }
  }
  if { [llength $ports] == 0 } {
    utl::error FLW 961 "no port matches $patterns"
  }
  return $ports
}

# one pin on a track of its layer, on the die edge nearest to the location
proc pin_on_track { name layer_name x y } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set width [expr { double([$layer getWidth]) / $units }]
  if { [$layer getDirection] eq "HORIZONTAL" } {
    set tracks [$grid getGridY]
    set along $y
    set size [list 0.24 $width]
  } else {
    set tracks [$grid getGridX]
    set along $x
    set size [list $width 0.24]
  }
  set origin [expr { double([lindex $tracks 0]) / $units }]
  set pitch [expr { double([lindex $tracks 1] - [lindex $tracks 0]) / $units }]
  set along [expr { $origin + round(($along - $origin) / $pitch) * $pitch }]
  if { [$layer getDirection] eq "HORIZONTAL" } {
    set y $along
  } else {
    set x $along
  }
  place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size $size \
    -force_to_die_boundary
}

# ports spread evenly from low to high along one edge, north to south on the
# west and east edges and west to east on the south edge
proc spread_ports { patterns edge layer_name low high } {
  set ports [ports_matching $patterns]
  set step [expr { ($high - $low) / [llength $ports] }]
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach name $ports {
    set along [expr { $low + ($index + 0.5) * $step }]
    switch $edge {
      west { pin_on_track $name $layer_name 0 [expr { $high - ($along - $low) }] }
      east { pin_on_track $name $layer_name [expr { double([$die xMax]) / $units }] \
        [expr { $high - ($along - $low) }] }
      south { pin_on_track $name $layer_name $along 0 }
    }
    incr index
  }
  puts [format "pins: %d on the %s edge on %s from %.2f to %.2f um, %.3f um apart" \
    [llength $ports] $edge $layer_name $low $high $step]
}

# The feature wires cross the western SRAM column on M6, over the middle row
# of the stack, which holds the left halves.
spread_ports {feat_valid feat_ready feat_data*} west M6 \
  [expr { $stack_y + $sram_pitch }] [expr { $stack_y + $sram_pitch + $sram_height }]

# cost ports level with the same pins of the writer, so each wire runs straight east
set writer_master [$writer getMaster]
set count 0
foreach name [ports_matching {cost_*}] {
  set mterm [$writer_master findMTerm $name]
  if { $mterm eq "NULL" } {
    utl::error FLW 962 "the writer has no pin $name"
  }
  set box [$mterm getBBox]
  set y [expr { $writer_y + ([$box yMin] + [$box yMax]) / 2.0 / $units }]
  pin_on_track $name M4 $die_width $y
  incr count
}
puts "pins: $count on the east edge on M4, level with the writer's cost pins"

# South ports stand under the west region and the tile column only, since the
# writer takes the full height and leaves the top no rows below it.
spread_ports {scan_in* scan_en rst_n} south M5 [expr { $core_left + 2.0 }] [expr { $tile_x - 2.0 }]
pin_on_track clk M5 [expr { $tile_x + $tile_width / 2.0 }] 0
puts [format "pins: clk on the south edge at %.2f um" [expr { $tile_x + $tile_width / 2.0 }]]
spread_ports {scan_out*} south M5 [expr { $tile_x + 0.6 * $tile_width }] \
  [expr { $tile_x + $tile_width - 1.0 }]
