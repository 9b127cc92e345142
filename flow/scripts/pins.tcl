# ports matching the patterns, each bus in bit order
proc ports_of { patterns } {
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
  return $ports
}

# spread ports over a stretch of one edge, given as fractions of its length
proc place_on_edge { patterns edge low high } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set units [$block getDbUnitsPerMicron]
  set die_width [expr { double([[$block getDieArea] dx]) / $units }]
  set die_height [expr { double([[$block getDieArea] dy]) / $units }]
  set ports [ports_of $patterns]
  set count [llength $ports]
  if { $count == 0 } {
    utl::error FLW 901 "no port matches $patterns"
  }
  if { $edge eq "west" || $edge eq "east" } {
    set layer [$tech findLayer M4]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set span $die_height
  } else {
    set layer [$tech findLayer M5]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set span $die_width
  }
  set origin [expr { double([lindex $tracks 0]) / $units }]
  set pitch [expr { double([lindex $tracks 1] - [lindex $tracks 0]) / $units }]
  set step [expr { ($high - $low) * $span / $count }]
  if { $step < 2 * $pitch } {
    utl::error FLW 902 "$count ports of $patterns do not fit the $edge edge from $low to $high"
  }

  # vertical edges run north to south, so a bus reads alike on both sides of a channel
  set index 0
  foreach name $ports {
    set along [expr { ($low * $span) + ($index + 0.5) * $step }]
    if { $edge eq "west" || $edge eq "east" } {
      set along [expr { $span - $along }]
    }
    set along [expr { $origin + round(($along - $origin) / $pitch) * $pitch }]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
    }
    if { $edge eq "west" || $edge eq "east" } {
      set size {0.24 0.024}
    } else {
      set size {0.024 0.24}
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d on the %s edge from %.2f to %.2f um" $count $edge \
    [expr { $low * $span }] [expr { $high * $span }]]
}

switch $::env(DESIGN_NAME) {
  cvb_tile {
    place_on_edge {left_* config_* clk rst_n scan_en} west 0.05 0.95
    place_on_edge {right_in* scan_in*} north 0.02 0.40
    place_on_edge {right_out* scan_out*} south 0.60 0.98
    place_on_edge {word_* stall} east 0.02 0.98
  }
  cvb_writer {
    # the top stacks the tiles at a quarter of this height, tile 0 at the north
    for { set tile 0 } { $tile < 4 } { incr tile } {
      place_on_edge [list word${tile}_*] west [expr { $tile / 4.0 + 0.04 }] \
        [expr { $tile / 4.0 + 0.21 }]
    }
    place_on_edge {stall config_* clk rst_n scan_en} west 0.47 0.53
    # the chains arrive from the south-east corner of the southern tile
    place_on_edge {scan_in*} west 0.965 0.995
    place_on_edge {cost_*} east 0.15 0.85
    place_on_edge {scan_out*} south 0.01 0.07
  }
  default {
    utl::error FLW 903 "no pin plan for $::env(DESIGN_NAME)"
  }
}
