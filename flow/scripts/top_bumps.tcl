read_db $::env(RESULTS_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die dx]) / $units }]
set die_height [expr { double([$die dy]) / $units }]
set pitch $::env(BUMP_PITCH)
set size $::env(BUMP_SIZE)

# M9 straps of each rail, as x ranges
foreach rail {VDD VSS} {
  set straps($rail) {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M9" } {
        lappend straps($rail) [list [expr { double([$box xMin]) / $units }] \
          [expr { double([$box xMax]) / $units }]]
      }
    }
  }
  if { [llength $straps($rail)] == 0 } {
    utl::error FLW 971 "no M9 straps on $rail"
  }
}

# Each rail has its bumps on a square lattice of the bump pitch, and the VSS
# lattice is offset by half a pitch in both directions, so the two rails
# alternate like a checkerboard. The pattern is centred on the die.
set step [expr { $pitch / 2.0 }]
set columns [expr { int(floor(($die_width - $size) / $step)) + 1 }]
set rows [expr { int(floor(($die_height - $size) / $step)) + 1 }]
set x0 [expr { ($die_width - ($columns - 1) * $step) / 2.0 }]
set y0 [expr { ($die_height - ($rows - 1) * $step) / 2.0 }]

# every strap of the bump's rail under its pad is a source point
set sources(VDD) {}
set sources(VSS) {}
set bumps(VDD) 0
set bumps(VSS) 0
for { set column 0 } { $column < $columns } { incr column } {
  for { set row 0 } { $row < $rows } { incr row } {
    if { $column % 2 != $row % 2 } {
      continue
    }
    set rail [expr { $column % 2 == 0 ? "VDD" : "VSS" }]
    set x [expr { $x0 + $column * $step }]
    set y [expr { $y0 + $row * $step }]
    set points 0
    foreach strap $straps($rail) {
      lassign $strap low high
      if { $low >= $x - $size / 2.0 && $high <= $x + $size / 2.0 } {
        lappend sources($rail) [format {["M9", %.3f, %.3f]} [expr { ($low + $high) / 2.0 }] $y]
        incr points
      }
    }
    if { $points == 0 } {
      utl::error FLW 972 [format "no %s strap under the bump at %.1f %.1f" $rail $x $y]
    }
    incr bumps($rail)
  }
}

set out [open $::env(BUMP_LIST) w]
puts $out "# Bump sites of cvb as sign-off power sources, one point on each M9 strap"
puts $out "# of the bump's rail under its [format %g $size] um pad, each rail's bumps\
  [format %g $pitch] um apart."
puts $out "# Written by flow/scripts/top_bumps.tcl from the floorplan, with make floorplan-cvb."
puts $out "\[power\]"
foreach rail {VDD VSS} {
  puts $out "sources.$rail = \["
  puts $out "  [join $sources($rail) ",\n  "],"
  puts $out "\]"
}
close $out

puts [format "bumps: die %.3f x %.3f um, %d x %d sites %.1f um apart, first at %.3f %.3f" \
  $die_width $die_height $columns $rows $step $x0 $y0]
foreach rail {VDD VSS} {
  puts "bumps: $rail has $bumps($rail) bumps and [llength $sources($rail)] source points"
}
