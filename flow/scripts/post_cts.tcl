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
    if { ![regexp {^(BUF|INV|CKINV)} $master] } {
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

# Leaf buffers of the tree that are not behind a clock gate. A buffer that
# drives only clock gates stands high in the tree and is no leaf.
set leaves {}
foreach net [$block getNets] {
  set driver [clock_driver $net]
  if { $driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master getType] eq "CORE" && [[$iterm getMTerm] getSigType] eq "CLOCK" && \
         ![string match ICG* [$master getName]] } {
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

proc nearest_leaf { leaves x y } {
  set nearest NULL
  set best 0
  foreach leaf $leaves {
    lassign [centre_of [$leaf getBBox]] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $nearest eq "NULL" || $distance < $best } {
      set nearest $leaf
      set best $distance
    }
  }
  return $nearest
}

# Each SRAM gets a strong buffer of its own at its 25 fF clock pin, fed from
# the net two levels above the nearest ungated leaf, so that it is clocked a
# little ahead of the registers around it. Its 50 ps of hold on every input
# then needs fewer hold buffers, and its read paths gain the time.
set index 0
set buffer_leaves [lmap leaf $leaves { expr { [regexp {^BUF} [[$leaf getMaster] getName]] ? $leaf : [continue] } }]
if { [llength $::sram_clock_pins] > 0 && [llength $buffer_leaves] == 0 } {
  utl::error FLW 943 "no ungated leaf of the clock tree is a buffer"
}
set sram_parents {}
foreach pin $::sram_clock_pins {
  lassign [centre_of [$pin getBBox]] pin_x pin_y
  set nearest [nearest_leaf $buffer_leaves $pin_x $pin_y]
  set parent [[$nearest findITerm A] getNet]
  set upper [clock_driver $parent]
  if { $upper ne "NULL" && [regexp {^BUF} [[[$upper getInst] getMaster] getName]] } {
    set parent [[[$upper getInst] findITerm A] getNet]
  }
  lappend sram_parents [list $pin $nearest $parent]
}

# arrival at the tree cells on each chosen net before the SRAM buffers load it
estimate_parasitics -placement
set before [dict create]
foreach entry $sram_parents {
  set parent [lindex $entry 2]
  if { [dict exists $before [$parent getName]] } {
    continue
  }
  set arrivals {}
  foreach iterm [$parent getITerms] {
    if { [$iterm isInputSignal] } {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      lappend arrivals $name [get_property [get_pins $name] arrival_max_rise]
    }
  }
  dict set before [$parent getName] $arrivals
}

foreach entry $sram_parents {
  lassign $entry pin nearest parent
  lassign [centre_of [$pin getBBox]] pin_x pin_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER_CELL)] \
    "sram_clock_buffer_$index"]
  set leaf_net [odb::dbNet_create $block "sram_clock_$index"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  # The halo can cut the ground strap of the pair nearest the macro, so the
  # buffer, which draws the most current of any cell there, stands one strap
  # pitch out from the macro.
  set macro_box [[$pin getInst] getBBox]
  set offset [expr { round($::env(M5_STRAP_PITCH) * [$block getDbUnitsPerMicron]) }]
  if { $pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 } {
    set x [expr { [$macro_box xMin] - [[$buffer getMaster] getWidth] - $offset }]
  } else {
    set x [expr { [$macro_box xMax] + $offset }]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "clock tree: [[$pin getInst] getName] on [$buffer getName] beside [$nearest getName]"
  incr index
}

# Several SRAM buffers can land on one net, whose tree cell was sized for
# the branch alone and then comes late by up to 150 ps. Each such cell takes
# the size that brings the rest of its branch nearest its arrival before.
foreach name [dict keys $before] {
  set inst [[clock_driver [$block findNet $name]] getInst]
  set cell [get_cells [$inst getName]]
  set best [[$inst getMaster] getName]
  set best_error 1e9
  foreach master [concat $best $::env(CLOCK_RESIZE_CELLS)] {
    replace_cell $cell $master
    estimate_parasitics -placement
    set error 0.0
    foreach { load arrival } [dict get $before $name] {
      set error [expr { max($error, abs([get_property [get_pins $load] arrival_max_rise] - $arrival)) }]
    }
    if { $error < $best_error } {
      set best $master
      set best_error $error
    }
  }
  replace_cell $cell $best
  puts [format "clock tree: %s as %s, its branch within %.1f ps of its arrival before" \
    [$inst getName] $best $best_error]
}
estimate_parasitics -placement

# Each lockup latch stands at its scan_out pin but shares the last flop's
# clock, which may come through a clock gate far away and reach it late. In
# shift mode every gate is open, so the latch moves to the nearest ungated
# leaf with the same edges. The latches stand together at the scan_out pins,
# and all 16 on one leaf took its clock slew over the limit, so each leaf
# takes at most LOCKUP_LEAF_SHARE of them and the rest go to the next
# nearest leaves.
set lockups_on [dict create]
foreach inst [$block getInsts] {
  if { ![string match scan_lockup_* [$inst getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { [ungated [$clock_pin getNet]] } {
    continue
  }
  lassign [centre_of [$inst getBBox]] x y
  set near [lsort -integer -index 0 [lmap leaf $leaves {
    lassign [centre_of [$leaf getBBox]] leaf_x leaf_y
    list [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }] $leaf
  }]]
  foreach entry $near {
    set leaf [lindex $entry 1]
    set taken [expr { [dict exists $lockups_on [$leaf getName]] ? [dict get $lockups_on [$leaf getName]] : 0 }]
    if { $taken < $::env(LOCKUP_LEAF_SHARE) } {
      break
    }
  }
  dict set lockups_on [$leaf getName] [expr { $taken + 1 }]
  set leaf_net [[$leaf findITerm Y] getNet]
  $clock_pin disconnect
  $clock_pin connect $leaf_net
  puts "clock tree: [$inst getName] moved to [$leaf_net getName]"
}

# a buffer on every input port that meets logic directly
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    continue
  }
  set name [regsub -all {\W} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)] \
    ${name}_port_buffer]
  set inner [odb::dbNet_create $block ${name}_port]
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  lassign [centre_of [[lindex [$bterm getBPins] 0] getBBox]] x y
  set core [$block getCoreArea]
  $buffer setLocation [expr { max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], $x)) }] \
    [expr { max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], $y)) }]
  $buffer setPlacementStatus PLACED
  puts "port buffer on [$bterm getName]"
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

# Port registers must see the clock within a window around their mean
# arrival. The tree is balanced over every register, and the branches that
# reach the far edges come out apart by more than that window, so the
# earliest port registers get a delay buffer of their own, one leaf's group
# at a time, until every port register lies within PORT_SKEW_AIM of the mean.
proc port_clock_pins {} {
  set inputs [lsearch -all -inline -not [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_*]
  set outputs [lsearch -all -inline -not [lmap port [all_outputs] { get_full_name $port }] scan_*]
  set cells [dict create]
  foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
      [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]] {
    if { [get_full_name $cell] ne "" } {
      dict set cells [get_full_name $cell] $cell
    }
  }
  set pins {}
  dict for { name cell } $cells {
    foreach pin [get_pins -of_objects $cell] {
      if { [get_property $pin lib_pin_name] eq "CLK" } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

if { [info exists ::env(PORT_SKEW_AIM)] } {
  set port_pins [port_clock_pins]
  estimate_parasitics -placement
  for { set round 0 } { $round < 40 } { incr round } {
    set total 0.0
    set groups [dict create]
    foreach pin $port_pins {
      set arrival [get_property $pin arrival_max_rise]
      set total [expr { $total + $arrival }]
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list $pin $arrival]
    }
    set mean [expr { $total / [llength $port_pins] }]
    set late 0.0
    set early {}
    set earliest 1e9
    dict for { net members } $groups {
      foreach member $members {
        set late [expr { max($late, [lindex $member 1] - $mean) }]
      }
      set group_mean [expr { [tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] \
        / [llength $members] }]
      if { $group_mean < $earliest } {
        set earliest $group_mean
        set early $net
      }
    }
    set spread [expr { max($late, $mean - $earliest) }]
    puts [format "port clock: %d registers, mean %.1f, latest +%.1f, earliest group -%.1f" \
      [llength $port_pins] $mean $late [expr { $mean - $earliest }]]
    if { $spread <= $::env(PORT_SKEW_AIM) || $mean - $earliest < $::env(PORT_SKEW_AIM) / 2.0 } {
      break
    }
    set pins [lmap member [dict get $groups $early] { lindex $member 0 }]
    set buffer [insert_buffer -buffer_cell $::env(PORT_CLOCK_DELAY_CELL) -load_pins $pins \
      -buffer_name port_clock_delay_$round -net_name port_clock_delay_$round]
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    estimate_parasitics -placement
  }
}

# the layout tool's own repair settings, which the later stages keep
if { [info exists ::env(REPAIR_SETTINGS_TCL)] } {
  source $::env(REPAIR_SETTINGS_TCL)
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
