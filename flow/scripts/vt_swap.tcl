# Leakage recovery on a routed database: LVT cells become their RVT twins
# where the timing allows. The twins have the same footprint, pins and
# obstructions, so no cell moves and no wire changes.
#
# Rules of every swap:
# - only *_ASAP7_75t_L becomes *_ASAP7_75t_R; no other master changes;
# - cells that drive a clock net, and clock gates, keep their master;
# - a swap stays only if no pin of the cell, and no driver of its inputs,
#   ends with a setup slack below the guard or below its slack before the
#   swap, whichever is lower; for a register or latch, the same for hold
#   against zero;
# - at the end every endpoint keeps a setup slack of at least the guard or
#   of its slack before, and a hold slack of at least zero or of its slack
#   before; any swap on the worst path of an endpoint that breaks this is
#   undone, and the check is repeated;
# - no maximum slew, capacitance or fan-out miss is added.
#
# Cells are taken from the most slack to the least, and among equal slack
# (in 1 ps steps) the most leaky first, then by name, so the stage repeats
# exactly at a pinned thread count.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_release.odb

set block [ord::get_db_block]
set db [ord::get_db]

# the constraints, read in order: sign-off's effective constraints of
# release 1.1 in its func mode at SS, written in ns, fF and kohm, or the
# flow's and the level's own, in the kit's ps; slacks below are in ps
set ::clock_tree_built 1
set_cmd_units -time $::env(LP_SDC_TIME_UNIT) -capacitance fF -resistance kohm
foreach sdc $::env(LP_SDC) {
  read_sdc $sdc
}
set_cmd_units -time ps -capacitance fF -resistance kohm
set_propagated_clock [all_clocks]
# release 1.1's parasitics of each corner: sign-off's extraction, so that
# the guard stands in sign-off's terms, or the flow's one for both
if { $::env(CORNERS) ne "slow fast" } {
  error "lp: the corners must be slow and fast, not $::env(CORNERS)"
}
read_spef -corner slow $::env(LP_SPEF_SLOW)
read_spef -corner fast $::env(LP_SPEF_FAST)
set_thread_count $::env(NUM_CORES)

set guard $::env(LP_SETUP_GUARD_PS)
set infinite 1e30

proc lp_slack { pin kind } {
  set value [get_property $pin $kind]
  if { $value eq "" || $value eq "INF" || $value > 1e20 } {
    return $::infinite
  }
  return $value
}

proc lp_violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

puts "lp: release timing"
report_worst_slack -max
report_worst_slack -min
set start_setup [sta::worst_slack_cmd max]
set start_hold [sta::worst_slack_cmd min]
# release 1.1 is signed off with both slacks positive: anything else means
# that the constraints, their units or the parasitics were not read right
if { $start_setup < 0 || $start_hold < 0 } {
  error [format "lp: release 1.1 reads worst setup %.2f and hold %.2f ps: the constraints or parasitics are wrong" \
    [expr { $start_setup * 1e12 }] [expr { $start_hold * 1e12 }]]
}
set start_violations [lp_violations]
puts "lp: start slew, capacitance and fan-out misses: $start_violations"

# every endpoint's slacks before any swap
set endpoint_setup [dict create]
set endpoint_hold [dict create]
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  dict set endpoint_setup $name [lp_slack $pin slack_max]
  dict set endpoint_hold $name [lp_slack $pin slack_min]
}
puts "lp: [dict size $endpoint_setup] endpoints"

# At the top, cells on the paths that cross a partition's pins or the top's
# own ports keep their masters when LP_KEEP_BOUNDARY is 1: the partitions'
# budgets and the flat timing judge those paths in terms that the top's own
# constraints do not give (a first top swap took two partition inputs 32
# and 33 ps past their budgets, and an input port's path in flat timing to
# +19.8 ps).
set boundary [dict create]
if { [info exists ::env(LP_KEEP_BOUNDARY)] && $::env(LP_KEEP_BOUNDARY) } {
  set partition_cells [concat [get_cells -quiet -filter "ref_name == cvb_tile"] \
    [get_cells -quiet -filter "ref_name == cvb_writer"]]
  if { [llength $partition_cells] == 0 } {
    error "lp: LP_KEEP_BOUNDARY is set, but the design holds no partition"
  }
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $partition_cells] {
    set direction [get_property $pin direction]
    if { [get_property $pin is_clock] } {
      continue
    }
    if { $direction eq "input" } {
      lappend inputs $pin
    } elseif { $direction eq "output" } {
      lappend outputs $pin
    }
  }
  set cone {}
  lappend cone {*}[get_fanin -to $inputs -flat -only_cells]
  lappend cone {*}[get_fanout -from $outputs -flat -only_cells]
  lappend cone {*}[get_fanout -from [all_inputs -no_clocks] -flat -only_cells]
  lappend cone {*}[get_fanin -to [all_outputs] -flat -only_cells]
  foreach cell $cone {
    dict set boundary [get_full_name $cell] 1
  }
  puts "lp: [llength $inputs] partition inputs and [llength $outputs] outputs, [dict size $boundary] cells on their paths and the ports' kept"
}

# candidates
set clock_cells 0
set boundary_cells 0
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match "*_ASAP7_75t_L" $master] } {
    continue
  }
  # fill, decap and tap cells have no leakage in the kit's Liberty
  if { [regexp {^(FILLER|DECAP|TAPCELL)} $master] } {
    continue
  }
  set twin [$db findMaster [string range $master 0 end-1]R]
  if { $twin eq "NULL" } {
    error "lp: $master has no RVT twin"
  }
  set clock 0
  if { [string match "ICG*" $master] } {
    set clock 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal] } {
      set clock 1
    }
  }
  if { $clock } {
    incr clock_cells
    continue
  }
  set name [$inst getName]
  if { [dict exists $boundary $name] } {
    incr boundary_cells
    continue
  }
  set slack $infinite
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set pin_slack [lp_slack $pin slack_max]
    if { $pin_slack < $slack } {
      set slack $pin_slack
    }
  }
  if { $slack < $guard } {
    continue
  }
  set area [expr { [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] }]
  set bucket [expr { $slack >= $infinite ? 1000000 : int(floor($slack)) }]
  lappend candidates [list $bucket $area $name $master]
}
puts "lp: [llength $candidates] LVT cells at or above the guard of $guard ps, $clock_cells clock cells and $boundary_cells boundary cells kept"
set candidates [lsort -index 2 $candidates]
set candidates [lsort -integer -decreasing -index 1 $candidates]
set candidates [lsort -integer -decreasing -index 0 $candidates]

# the pins that a swap of an instance can slow: its own and its inputs' drivers
proc lp_watch { name } {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    lappend pins $pin
    if { [get_property $pin direction] eq "input" } {
      set net [get_nets -quiet -of_objects $pin]
      if { $net ne "" } {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          lappend pins $driver
        }
      }
    }
  }
  return $pins
}

# a swap that breaks the rules above is undone at once
proc lp_try { name master } {
  set inst [[ord::get_db_block] findInst $name]
  set sequential [[$inst getMaster] isSequential]
  set before {}
  foreach pin [lp_watch $name] {
    set setup [lp_slack $pin slack_max]
    set hold [expr { $sequential ? [lp_slack $pin slack_min] : 0 }]
    lappend before [list $pin $setup $hold]
  }
  replace_cell $name [string range $master 0 end-1]R
  foreach entry $before {
    lassign $entry pin setup hold
    if { [lp_slack $pin slack_max] < min($setup, $::guard) - 1e-3
         || ($sequential && [lp_slack $pin slack_min] < min($hold, 0) - 1e-3) } {
      replace_cell $name $master
      return 0
    }
  }
  return 1
}

proc lp_output_slack { name } {
  set slack $::infinite
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if { [get_property $pin direction] eq "output" } {
      set slack [expr { min($slack, [lp_slack $pin slack_max]) }]
    }
  }
  return $slack
}

# Cells well clear of the guard go first, by slack. The rest are ranked by
# area, a stand-in for leakage, over the slack that the swap alone costs,
# so that a path's margin goes to the cells that save the most.
set free $::env(LP_FREE_PS)
set swapped {}
set kept 0
set outcome [dict create]
set near {}
foreach candidate $candidates {
  lassign $candidate bucket area name master
  if { $bucket < $guard + $free } {
    lappend near $candidate
    continue
  }
  if { [lp_try $name $master] } {
    lappend swapped $name
    dict set outcome $name "swapped first"
  } else {
    incr kept
    dict set outcome $name "kept first"
  }
}
puts "lp: first pass, slack of $free ps over the guard or more: [llength $swapped] swapped, $kept kept"

set ranked {}
foreach candidate $near {
  lassign $candidate bucket area name master
  set before [lp_output_slack $name]
  replace_cell $name [string range $master 0 end-1]R
  set cost [expr { max($before - [lp_output_slack $name], 0.01) }]
  replace_cell $name $master
  lappend ranked [list [expr { $area / $cost }] $name $master $cost]
}
set ranked [lsort -index 1 $ranked]
set ranked [lsort -real -decreasing -index 0 $ranked]
set second 0
foreach entry $ranked {
  lassign $entry score name master cost
  if { [lp_try $name $master] } {
    lappend swapped $name
    incr second
    dict set outcome $name [format "swapped second %.2f" $cost]
  } else {
    incr kept
    dict set outcome $name [format "kept second %.2f" $cost]
  }
}
puts "lp: second pass, [llength $ranked] cells nearer the guard: $second swapped"

# endpoint check; undo swaps on the worst path of each endpoint that broke
set undone 0
set swapped_set [dict create]
foreach name $swapped {
  dict set swapped_set $name 1
}
for {set round 0} {$round < 20} {incr round} {
  set broken {}
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set setup [lp_slack $pin slack_max]
    set hold [lp_slack $pin slack_min]
    if { $setup < min([dict get $endpoint_setup $name], $guard) - 1e-3 } {
      lappend broken [list $pin max]
    } elseif { $hold < min([dict get $endpoint_hold $name], 0) - 1e-3 } {
      lappend broken [list $pin min]
    }
  }
  puts "lp: endpoint check $round: [llength $broken] endpoints broken"
  if { [llength $broken] == 0 } {
    break
  }
  foreach entry $broken {
    lassign $entry pin kind
    set path [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
    set names {}
    foreach point [get_property [lindex $path 0] points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if { $cell ne "" } {
        set cell_name [get_full_name $cell]
        if { [dict exists $swapped_set $cell_name] } {
          lappend names $cell_name
        }
      }
    }
    foreach cell_name [lsort -unique $names] {
      set inst [$block findInst $cell_name]
      set master [[$inst getMaster] getName]
      replace_cell $cell_name [string range $master 0 end-1]L
      dict unset swapped_set $cell_name
      incr undone
    }
  }
}
if { [llength $broken] != 0 } {
  error "lp: endpoints still broken after 20 rounds of undo"
}

# slew, capacitance and fan-out: undo the drivers of new misses
set violations [lp_violations]
puts "lp: slew, capacitance and fan-out misses: $violations (start $start_violations)"
foreach now $violations start $start_violations {
  if { $now > $start } {
    error "lp: the swaps added slew, capacitance or fan-out misses"
  }
}

set final_swapped [lsort [dict keys $swapped_set]]
puts "lp: [llength $final_swapped] swapped, $kept kept at the swap, $undone undone at the endpoint check"
puts "lp: final timing"
report_worst_slack -max
report_worst_slack -min
set end_setup [sta::worst_slack_cmd max]
set end_hold [sta::worst_slack_cmd min]
puts [format "lp: worst setup %.2f ps (start %.2f), worst hold %.2f ps (start %.2f)" \
  [expr { $end_setup * 1e12 }] [expr { $start_setup * 1e12 }] [expr { $end_hold * 1e12 }] [expr { $start_hold * 1e12 }]]

set list_file [open $::env(REPORTS_DIR)/lp_swapped.txt w]
puts $list_file [join $final_swapped "\n"]
close $list_file
set cells_file [open $::env(REPORTS_DIR)/lp_cells.tsv w]
puts $cells_file "instance\tmaster\tslack_ps\toutcome"
foreach candidate $candidates {
  lassign $candidate bucket area name master
  set result [dict get $outcome $name]
  if { [string match "swapped*" $result] && ![dict exists $swapped_set $name] } {
    set result "undone"
  }
  puts $cells_file "$name\t$master\t$bucket\t$result"
}
close $cells_file

write_db $::env(RESULTS_DIR)/6_1_fill.odb
