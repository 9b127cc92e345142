set block [ord::get_db_block]

proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# true when the net is reached from the clock port through buffers and
# inverters only, not through a clock gate
proc ungated { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [clock_driver $net]
    if { $driver eq "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF|INV)} $master] } {
      return 0
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set net [$iterm getNet]
      }
    }
    if { $net eq "NULL" } {
      return 0
    }
  }
  return 1
}

proc centre_of { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# leaf buffers of the tree that are not behind a clock gate
set leaves {}
if { [llength $::sram_clock_pins] > 0 } {
  foreach net [$block getNets] {
    set driver [clock_driver $net]
    if { $driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getInst] isCore] && [[$iterm getMTerm] getSigType] eq "CLOCK" } {
        incr flops
      }
    }
    if { $flops > 0 && [ungated $net] } {
      lappend leaves [$driver getInst]
    }
  }
  if { [llength $leaves] == 0 } {
    utl::error FLW 942 "no ungated leaf of the clock tree found"
  }
}

# Each SRAM gets a buffer of the leaf size at its clock pin, fed from the
# net above the nearest ungated leaf, so it sits at leaf depth in the
# register tree.
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry pin net_name
  lassign [centre_of [$pin getBBox]] pin_x pin_y
  set nearest NULL
  set best 0
  foreach leaf $leaves {
    lassign [centre_of [$leaf getBBox]] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest eq "NULL" || $distance < $best } {
      set nearest $leaf
      set best $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "sram_clock_buffer_$index"]
  set leaf_net [odb::dbNet_create $block "sram_clock_$index"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  set macro_box [[$pin getInst] getBBox]
  set x [expr { $pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - [[$buffer getMaster] getWidth] : [$macro_box xMax] }]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "clock tree: [[$pin getInst] getName] on [$buffer getName] beside [$nearest getName]"
  incr index
}
global_connect

# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Scan enable is left free from here on, so that repair also pads the shift
# paths for hold. Sign-off holds it per mode by case analysis.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
