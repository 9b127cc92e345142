set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# cost SRAMs by bank, then by cost half, from their instance names
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(BANK_SRAM) } {
    lassign [regexp -all -inline {\d+} [$inst getName]] bank half
    lappend srams [list $inst $bank $half]
  }
}
set srams [lsort -integer -index 2 $srams]
set srams [lsort -integer -index 1 $srams]
if { [llength $srams] != 16 } {
  utl::error FLW 931 "expected 16 $::env(BANK_SRAM), found [llength $srams]"
}

set master [[lindex $srams 0 0] getMaster]
set width [expr { double([$master getWidth]) / $units }]
set height [expr { double([$master getHeight]) / $units }]
set core_left [expr { double([$core xMin]) / $units }]
set core_bottom [expr { double([$core yMin]) / $units }]
set core_width [expr { double([$core dx]) / $units }]
set core_top [expr { double([$core yMax]) / $units }]

# Four pairs a row, back to back, the rest of the width shared between the
# pair channels and the west and east edges. The backs stand a gap apart
# that the router can use, since 0.04 um between two obstructions left
# wide M4 with no legal spacing.
set back_gap $::env(BANK_BACK_GAP)
set free [expr { $core_width - 8 * $width - 3 * $back_gap }]
set channel [expr { $free * $::env(BANK_CHANNEL_SHARE) / 100.0 / 4 }]
set edge [expr { ($free - 4 * $channel) / 2 }]
puts [format "macros: pair channels %.2f um, west and east edges %.2f um, row gap %.2f um" \
  $channel $edge [expr { $core_top - $core_bottom - 2 * $height }]]

# pins of R0 copies on the west edge and of MY copies on the east edge, each
# centred on an M5 track, and every pin row on an M4 track
set tech [[ord::get_db] getTech]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set pitch [expr { double([lindex $m5_tracks 1] - [lindex $m5_tracks 0]) / $units }]
set track_x [expr { double([lindex $m5_tracks 0]) / $units }]
set track_y [expr { double([lindex $m4_tracks 0]) / $units }]
set pin_box [[lindex [[$master findMTerm clk] getMPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units }]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units }]
proc on_grid { value offset pitch rounding } {
  set steps [tcl::mathfunc::$rounding [expr { ($value - $offset) / $pitch }]]
  return [expr { $steps * $pitch + $offset }]
}

# The read pins fill the lower 37 um of each SRAM. The south row is mirrored
# about the x axis, so that the read pins of both rows face the channel
# between the rows, where the reader gathers them. Unmirrored, the south
# row's read data crossed 50 um of its pair channels to reach the reader and
# overflowed global routing in the channel of the third pair.
set north_y [on_grid [expr { $core_top - $height }] [expr { $track_y - $pin_y }] $pitch floor]
set south_y [on_grid $core_bottom [expr { $track_y - ($height - $pin_y) }] $pitch ceil]

# the pins of an MY copy lie on its east edge; snapping rounds away from the
# neighbour so that abutting backs never overlap
set start [expr { $core_left + $edge }]
for { set pair 0 } { $pair < 4 } { incr pair } {
  set west_x($pair) [on_grid $start [expr { $track_x - $width + $pin_x }] $pitch ceil]
  set east_x($pair) [on_grid [expr { $west_x($pair) + $width + $channel }] \
    [expr { $track_x - $pin_x }] $pitch ceil]
  set start [expr { $east_x($pair) + $width + $back_gap }]
}

foreach entry $srams {
  lassign $entry inst bank half
  set pair [expr { $bank % 4 }]
  set y [expr { $bank < 4 ? $north_y : $south_y }]
  if { $half == 0 } {
    set orientation [expr { $bank < 4 ? "MY" : "R180" }]
    set x $west_x($pair)
  } else {
    set orientation [expr { $bank < 4 ? "R0" : "MX" }]
    set x $east_x($pair)
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: bank %d half %d %s at %.3f %.3f %s" $bank $half [$inst getName] $x $y $orientation]
}
