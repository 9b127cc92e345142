set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# instances of one master, in the order of the first index in their names
proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      set index [lindex [regexp -all -inline {\d+} [$inst getName]] 0]
      if { $index eq "" } {
        set index 0
      }
      lappend found [list $index $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# snap a length in um to a pitch that starts at an offset
proc snap { value pitch offset rounding } {
  set steps [expr { ($value - $offset) / $pitch }]
  switch $rounding {
    ceil { set steps [expr { ceil($steps - 1e-6) }] }
    floor { set steps [expr { floor($steps + 1e-6) }] }
    default { set steps [expr { round($steps) }] }
  }
  return [expr { $steps * $pitch + $offset }]
}

set tiles [instances_of cvb_tile]
set writers [instances_of cvb_writer]
set srams [instances_of fakeram7_64x256]
if { [llength $tiles] != 4 || [llength $writers] != 1 || [llength $srams] != 6 } {
  utl::error FLW 951 "expected 4 cvb_tile, 1 cvb_writer and 6 fakeram7_64x256, found\
    [llength $tiles], [llength $writers] and [llength $srams]"
}
set writer [lindex $writers 0]

foreach {name inst} [list tile [lindex $tiles 0] writer $writer sram [lindex $srams 0]] {
  set master [$inst getMaster]
  set ${name}_width [expr { double([$master getWidth]) / $units }]
  set ${name}_height [expr { double([$master getHeight]) / $units }]
}

# rows and routing tracks
set site [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getSite]
set site_width [expr { double([$site getWidth]) / $units }]
set row_height [expr { double([$site getHeight]) / $units }]
set m4_pitch [expr { double([[$tech findLayer M4] getPitchY]) / $units }]
set m5_pitch [expr { double([[$tech findLayer M5] getPitchX]) / $units }]
# the platform starts its M4 and M5 tracks 12 nm from the die origin
set track_offset 0.012

set margin $::env(TOP_MARGIN)
set core_left $margin
set core_bottom $margin

# Blocks go on the M4 and M5 track pitch, so that the tracks of their own
# pins fall on the top's tracks.
set sram_pin [[[lindex $srams 0] getMaster] findMTerm clk]
set pin_box [[lindex [$sram_pin getMPins] 0] getBBox]
set sram_pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units }]
set sram_pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units }]

# west region: SRAM columns facing the shared channel, launch strip east of them
set sram_west_x [snap $core_left $m5_pitch [expr { $track_offset - $sram_width + $sram_pin_x }] ceil]
set sram_east_x [snap [expr { $sram_west_x + $sram_width + $::env(SRAM_CHANNEL) }] $m5_pitch \
  [expr { $track_offset - $sram_pin_x }] ceil]
set tile_x [snap [expr { $sram_east_x + $sram_width + $::env(LAUNCH_STRIP) }] $m5_pitch 0 ceil]

# writer across the channel east of the tiles, port strip east of the writer
set writer_x [snap [expr { $tile_x + $tile_width + $::env(WRITER_CHANNEL) }] $m5_pitch 0 ceil]
set core_right [expr { $writer_x + $writer_width + $::env(EAST_STRIP) }]
set core_width [expr { ceil(($core_right - $core_left) / $site_width - 1e-9) * $site_width }]
set core_right [expr { $core_left + $core_width }]

# The writer takes the full core height. Its word pins sit at the quarters of
# its height, so the tiles stand one in each quarter.
set writer_y [snap $core_bottom $m4_pitch 0 ceil]
set tile_pitch [expr { $writer_height / 4.0 }]
set tile_channel [expr { $tile_pitch - $tile_height }]
if { $tile_channel < $::env(TILE_CHANNEL_MIN) || $tile_channel > 10.0 } {
  utl::error FLW 952 [format "tile channel of %.2f um is outside %.2f to 10 um" \
    $tile_channel $::env(TILE_CHANNEL_MIN)]
}
set core_height [expr { ceil(($writer_y + $writer_height - $core_bottom) / $row_height - 1e-9) \
  * $row_height }]
set core_top [expr { $core_bottom + $core_height }]
set tile_ys {}
for { set tile 0 } { $tile < 4 } { incr tile } {
  set y [expr { $writer_y + $writer_height - ($tile + 1) * $tile_pitch + $tile_channel / 2.0 }]
  lappend tile_ys [snap $y $m4_pitch 0 round]
}

# SRAM stack in the middle of the core height. Abutting SRAMs left the
# router no way into the lowest pin of the upper one, 48 nm above the
# obstruction of the lower one, so the three of a column stand a few M4
# tracks apart.
set sram_pitch [expr { $sram_height + [snap $::env(SRAM_STACK_GAP) $m4_pitch 0 ceil] }]
set stack_height [expr { 2 * $sram_pitch + $sram_height }]
set stack_y [snap [expr { $core_bottom + ($core_height - $stack_height) / 2.0 }] $m4_pitch \
  [expr { $track_offset - $sram_pin_y }] round]

set die_width [expr { $core_right + $margin }]
set die_height [expr { $core_top + $margin }]
