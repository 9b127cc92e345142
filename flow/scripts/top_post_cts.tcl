set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc box_centre { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# the only signal input of a buffer or inverter, else NULL
proc single_input { inst } {
  set found NULL
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { $found ne "NULL" } {
      return NULL
    }
    set found $iterm
  }
  return $found
}

# true when the net is reached from a port through buffers and inverters
# alone, not through a clock gate
proc ungated { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return 0
    }
    set input [single_input [$driver getInst]]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
  return 1
}

proc top_register_arrival { } {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
    if { [regexp {^u_(tile|writer)|u_macro/} [get_full_name $pin]] } {
      continue
    }
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  return [expr { $sum / $count }]
}

# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Scan enable is left free, so that repair also pads the shift paths for
# hold. Sign-off holds it per mode by case analysis.
unset_case_analysis [get_ports scan_en]

# Setup from scan_en is left out here. Function mode holds it at 0, and
# shift mode times it at 10 ns, so at 889 ps its paths only mislead repair.
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
set top_arrival [top_register_arrival]
puts [format "clock arrival, top registers: %.1f" $top_arrival]

# ungated leaf buffers that clock the top's own registers, with the arrival
# at their outputs
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [net_driver $net]
  if { $driver eq "NULL" || ![ungated $net] } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$inst isCore] && [[$iterm getMTerm] getSigType] eq "CLOCK" \
      && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
      set output [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      lappend leaves [list [$driver getInst] [get_property $output arrival_max_rise]]
      break
    }
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 953 "no leaf of the clock tree drives a register of the top"
}

# Each line SRAM gets a clock buffer of its own at its pin edge, fed from
# the input net of a leaf buffer. Of the leaves within reach of the pin, the
# one whose arrival is nearest the registers' mean is taken. The buffer is
# stronger than a leaf, because the SRAM clock pin with its wire is about
# 25 fF, and a copy of the leaf reached it 50 ps after the registers, which
# asked for more hold buffers on the write data.
set reach [expr { $::env(SRAM_CLOCK_REACH) * $units }]
set index 0
foreach entry $::line_sram_clock_pins {
  lassign $entry pin net_name
  lassign [box_centre [$pin getBBox]] pin_x pin_y
  set chosen NULL
  set best 0
  foreach leaf $leaves {
    lassign $leaf inst arrival
    lassign [box_centre [$inst getBBox]] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    set cost [expr { $distance <= $reach ? abs($arrival - $top_arrival) : 1e6 + $distance }]
    if { $chosen eq "NULL" || $cost < $best } {
      set chosen $inst
      set best $cost
    }
  }
  set parent [[single_input $chosen] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_CELL)] \
    "line_sram_clock_buffer_$index"]
  set leaf_net [odb::dbNet_create $block "line_sram_clock_$index"]
  $leaf_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $parent
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $leaf_net
    }
  }
  $pin connect $leaf_net
  set macro_box [[$pin getInst] getBBox]
  if { $pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 } {
    set x [expr { [$macro_box xMin] - [[$buffer getMaster] getWidth] }]
  } else {
    set x [$macro_box xMax]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "clock tree: [[$pin getInst] getName] on [$buffer getName] beside [$chosen getName]"
  incr index
}
global_connect
estimate_parasitics -placement

# The tree builder balances a partition by the largest insertion delay of
# its view, which in the writer is that of a late SRAM, not of its
# registers. Each partition clock pin is therefore delayed by buffers until
# it leads the top's registers by the mean insertion delay of the
# partition's own registers, measured on its own tree. A buffer goes in only
# while the pin is early by more than half the delay that one adds.
set index 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^cvb_(tile|writer)$} $master] } {
    continue
  }
  set file [open $::env(INSERTION_DIR)/$master.txt]
  set insertion [string trim [read $file]]
  close $file
  set pin [get_pins [$inst getName]/clk]
  set target [expr { $top_arrival - $insertion }]
  lassign [box_centre [[$inst findITerm clk] getBBox]] pin_x pin_y
  set added 0
  set before [get_property $pin arrival_max_rise]
  while { [get_property $pin arrival_max_rise] < $target - $::env(CLOCK_DELAY_STEP) / 2.0 \
    && $added < 12 } {
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $pin \
      -location [list [expr { double($pin_x) / $units }] [expr { double($pin_y) / $units }]] \
      -buffer_name partition_clock_delay_$index -net_name partition_clock_delay_$index
    incr index
    incr added
    estimate_parasitics -placement
  }
  puts [format "clock tree: %s from %.1f to %.1f, aim %.1f (insertion %.1f), %d delay buffers" \
    [$inst getName] $before [get_property $pin arrival_max_rise] $target $insertion $added]
}
detailed_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement

# clock arrival at the partitions and SRAMs against the top's registers
puts [format "clock arrival, top registers: %.1f" [top_register_arrival]]
foreach pin [get_pins {u_tile*/clk u_writer/clk u_line_memory*/clk}] {
  puts [format "  %-48s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
foreach corner $::env(CORNERS) {
  report_clock_latency -corner $corner -include_internal_latency
}

report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

set report $::env(REPORTS_DIR)/4_cts_top_paths.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} \
  -format full_clock_expanded >> $report
