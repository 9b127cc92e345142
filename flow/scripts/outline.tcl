source [file join [file dirname [info script]] scan_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $units }]
set row_height [expr { double([$site getHeight]) / $units }]

# cell and macro area after the scan swap
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if { $twin ne "" } {
    set master [$db findMaster $twin]
    incr flop_count
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $units / $units }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# room for the tree and repair buffers, then the taps (two end caps a row
# and one tap every second distance), two passes
set utilization [expr { $::env(PARTITION_UTILIZATION) / 100.0 }]
set margin $::env(PARTITION_MARGIN)
set grown_area [expr { $cell_area * (1.0 + $::env(REPAIR_ALLOWANCE) / 100.0) }]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr { double([$tap getWidth]) * [$tap getHeight] / $units / $units }]
set tap_count 0
for { set pass 0 } { $pass < 2 } { incr pass } {
  set core_area [expr { ($grown_area + $tap_count * $tap_area + $macro_area) / $utilization }]
  if { [info exists ::env(PARTITION_DIE_HEIGHT)] } {
    set core_height [expr { $::env(PARTITION_DIE_HEIGHT) - 2 * $margin }]
  } else {
    set core_height [expr { sqrt($core_area / $::env(PARTITION_ASPECT_RATIO)) }]
  }
  set core_height [expr { floor($core_height / $row_height) * $row_height }]
  set core_width [expr { ceil($core_area / $core_height / $site_width) * $site_width }]
  set rows [expr { round($core_height / $row_height) }]
  set tap_count [expr { $rows * (2 + int($core_width / $::env(TAP_DISTANCE) / 2)) }]
}

# The outline is fixed at RTL freeze. The size derived above is still
# printed, so that a netlist which outgrows the outline is seen.
if { [info exists ::env(PARTITION_DIE_WIDTH)] } {
  puts [format "outline: the netlist asks for a core of %.3f x %.3f um, the fixed outline is kept" \
    $core_width $core_height]
  set core_width [expr { round(($::env(PARTITION_DIE_WIDTH) - 2 * $margin) / $site_width) * $site_width }]
  set core_height [expr { round(($::env(PARTITION_DIE_HEIGHT) - 2 * $margin) / $row_height) \
    * $row_height }]
  set rows [expr { round($core_height / $row_height) }]
}

set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

puts [format "outline: %d flops to swap, cells %.1f um2 after the swap, macros %.1f um2" \
  $flop_count $cell_area $macro_area]
puts [format "outline: %.1f um2 with %.0f%% for the tree and repair, about %d taps of %.4f um2" \
  $grown_area $::env(REPAIR_ALLOWANCE) $tap_count $tap_area]
puts [format "outline: core %.3f x %.3f um (%d rows) at %.0f%%, die %s" \
  $core_width $core_height $rows $::env(PARTITION_UTILIZATION) $::env(DIE_AREA)]
