# Leakage recovery on a routed database: LVT and RVT cells become their
# RVT or HVT twins where the timing allows. HVT is the kit's high-threshold
# class, whose cells the kit names *_ASAP7_75t_SRAM. The twins have the same
# footprint, pins and obstructions, so no cell moves and no wire changes.
#
# Rules of every swap:
# - the moves are LVT to RVT, LVT to HVT and RVT to HVT; no other master
#   changes, and no cell ends below its class;
# - fill, tap, decap and tie cells, clock gates, drivers of clock nets, the
#   registers on a port's reference clock net and the cells on the ports'
#   paths keep their masters;
# - a swap stays only if no pin of the cell, and no driver of its inputs,
#   ends with a setup slack below the pass's floor or below its slack
#   before the swap, whichever is lower; for a register or latch, the same
#   for hold against zero;
# - at the end every endpoint keeps a setup slack of at least the guard or
#   of its slack before, and a hold slack of at least zero or of its slack
#   before; any swap on the worst path of an endpoint that breaks this is
#   undone, and the check is repeated;
# - no maximum slew, capacitance or fan-out miss is added.
#
# Passes run at floors over the guard, each on the classes that it moves.
# The first takes the cells far from the guard by leakage saved, each to
# HVT where it can. Each later pass ranks the cells at or over its floor by
# the best of their moves in leakage saved per ps of slack that the move
# costs at the cell's output, tries that move first, and stops once the
# estimated leakage has reached the aim with its margin. Ties go by name,
# so the stage repeats exactly at a pinned thread count.
#
# Leakage is each cell's own where LP_INSTANCE_LEAKAGE names a table of
# sign-off's power run on the release database: that run weighs each cell's
# leakage states, so that one master leaks 0.4 to 1.1 times its Liberty
# default, cell by cell. A cell's leakage in another class is its own
# scaled by the ratio of the two masters' Liberty defaults. Without the
# table, each cell counts its master's Liberty default.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_release.odb

set block [ord::get_db_block]
set db [ord::get_db]

# The kit's VT list cannot name the HVT class's files, so its LEF is read
# here; its Liberty comes with each corner's list.
if { [$db findMaster INVx1_ASAP7_75t_SRAM] eq "NULL" } {
  read_lef -library $::env(LP_HVT_LEF)
}
if { [get_lib_cells -quiet INVx1_ASAP7_75t_SRAM] eq "" } {
  error "lp: no Liberty of the HVT class is loaded"
}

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

# Port delays are timed from the clock arrival at a reference pin, which
# every register on that pin's clock net sets by its load (a writer run lost
# 0.2 ps at nine scan outputs so): those registers keep their masters.
set reference_cells [dict create]
foreach sdc $::env(LP_SDC) {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  foreach {match braced plain} [regexp -all -inline {\-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} $text] {
    set pin_name [expr { $braced ne "" ? $braced : $plain }]
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" } {
      error "lp: reference pin $pin_name is not in the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net] {
      set cell [get_cells -quiet -of_objects $load]
      if { $cell ne "" } {
        dict set reference_cells [get_full_name $cell] 1
      }
    }
  }
}
puts "lp: [dict size $reference_cells] cells on the clock nets of reference pins"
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

# leakage of each master at TT, in pW, from the kit's Liberty
set leakage [dict create]
set leakage_file [open $::env(LP_LEAKAGE)]
while { [gets $leakage_file line] >= 0 } {
  if { [llength $line] != 2 || ![string is double [lindex $line 1]] } {
    error "lp: cannot parse '$line' in $::env(LP_LEAKAGE)"
  }
  dict set leakage {*}$line
}
close $leakage_file

# threshold classes, from least to most leaky
set classes {SRAM R L SL}
proc lp_class { master } {
  if { [regexp {^(.*)_ASAP7_75t_(SRAM|R|L|SL)$} $master -> base class] } {
    return [list $base $class]
  }
  return {}
}

proc lp_leakage { master } {
  if { [lp_class $master] eq "" || [regexp {^(FILLER|DECAP|TAPCELL)} $master] } {
    return 0.0
  }
  if { ![dict exists $::leakage $master] } {
    error "lp: no leakage for $master in $::env(LP_LEAKAGE)"
  }
  return [dict get $::leakage $master]
}

# sign-off's leakage of each cell of the release database, in W
set weight [dict create]
if { [info exists ::env(LP_INSTANCE_LEAKAGE)] && $::env(LP_INSTANCE_LEAKAGE) ne "" } {
  set weight_file [open $::env(LP_INSTANCE_LEAKAGE)]
  set header [split [gets $weight_file] "\t"]
  set columns {}
  foreach column {instance cell leakage_w} {
    set index [lsearch -exact $header $column]
    if { $index < 0 } {
      error "lp: no column $column in $::env(LP_INSTANCE_LEAKAGE)"
    }
    lappend columns $index
  }
  while { [gets $weight_file line] >= 0 } {
    set fields [split $line "\t"]
    lassign [lmap index $columns { lindex $fields $index }] instance cell watts
    if { $instance eq "" || ![string is double -strict $watts] } {
      error "lp: cannot parse '$line' in $::env(LP_INSTANCE_LEAKAGE)"
    }
    dict set weight $instance [list $cell $watts]
  }
  close $weight_file
  if { [dict size $weight] == 0 } {
    error "lp: $::env(LP_INSTANCE_LEAKAGE) lists no cells"
  }
}
# each cell's sign-off leakage, in pW, under its timing name, with the
# master that it had then
set cell_weight [dict create]

proc lp_cell_leakage { name master } {
  if { [dict exists $::cell_weight $name] } {
    lassign [dict get $::cell_weight $name] base watts
    return [expr { $watts * 1e12 * [lp_leakage $master] / [lp_leakage $base] }]
  }
  return [lp_leakage $master]
}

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

# Cells on paths from the inputs and to the outputs keep their class at
# every level. A partition's port path is judged twice, by its own budget
# and in flat timing with the path beyond the port: a run that swapped them
# left the writer's 69 cost_data inputs up to 36 ps more optimistic than
# flat timing. Sign-off also times the ports from a reference register
# that it picks in each run, and a tile run timed from a register 23 ps
# later than release 1.1's lost that much on a scan input.
set port_cells [dict create]
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -flat -only_cells] \
  [get_fanin -to [all_outputs] -flat -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}
puts "lp: [dict size $port_cells] cells on the ports' paths kept"

proc lp_output_slack { name } {
  set slack $::infinite
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if { [get_property $pin direction] eq "output" } {
      set slack [expr { min($slack, [lp_slack $pin slack_max]) }]
    }
  }
  return $slack
}

# candidates, and the estimated leakage of every standard cell
set clock_cells 0
set boundary_cells 0
set kept_cells 0
set original [dict create]
set database_name [dict create]
set total 0.0
set weighted 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict size $weight] && [lp_leakage $master] > 0 } {
    set sta_name [get_full_name [get_cells [$inst getName]]]
    if { ![dict exists $weight $sta_name] } {
      error "lp: no leakage for $sta_name in $::env(LP_INSTANCE_LEAKAGE)"
    }
    lassign [dict get $weight $sta_name] cell watts
    if { $cell ne $master } {
      error "lp: $::env(LP_INSTANCE_LEAKAGE) gives $sta_name as $cell, the database as $master"
    }
    dict set cell_weight [$inst getName] [list $master $watts]
    incr weighted
  }
  set total [expr { $total + [lp_cell_leakage [$inst getName] $master] }]
  set class [lp_class $master]
  if { $class eq "" || [lindex $class 1] ni {L R} } {
    continue
  }
  if { [regexp {^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)} $master] } {
    continue
  }
  foreach suffix {R SRAM} {
    if { [$db findMaster [lindex $class 0]_ASAP7_75t_$suffix] eq "NULL" } {
      error "lp: $master has no twin of class $suffix"
    }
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
  # the database escapes brackets in names, and timing does not
  set name [$inst getName]
  set sta_name [get_full_name [get_cells $name]]
  if { [dict exists $boundary $sta_name] || [dict exists $port_cells $sta_name] } {
    incr boundary_cells
    continue
  }
  if { [dict exists $reference_cells $sta_name] } {
    incr clock_cells
    continue
  }
  set slack [lp_output_slack $name]
  if { $slack < $guard } {
    incr kept_cells
    continue
  }
  dict set original $name [list $master $slack]
  dict set database_name $sta_name $name
}
set start_total $total
set aim [expr { $start_total * ($::env(LP_AIM_PCT) - $::env(LP_AIM_MARGIN_PCT)) / 100.0 }]
puts [format "lp: standard-cell leakage at TT %.1f nW, the aim with its margin %.1f nW (%s%% less %s points), %s" \
  [expr { $start_total / 1e3 }] [expr { $aim / 1e3 }] $::env(LP_AIM_PCT) $::env(LP_AIM_MARGIN_PCT) \
  [expr { $weighted ? "each of $weighted cells by sign-off's leakage" : "each cell by its master's Liberty default" }]]
puts "lp: [dict size $original] LVT and RVT cells at or above the guard of $guard ps,\
  $kept_cells below it, $clock_cells clock cells and $boundary_cells boundary cells kept"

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

# a swap that breaks the rules above at the given floor is undone at once
proc lp_try { name from to floor } {
  set inst [[ord::get_db_block] findInst $name]
  set sequential [[$inst getMaster] isSequential]
  set before {}
  foreach pin [lp_watch $name] {
    set setup [lp_slack $pin slack_max]
    set hold [expr { $sequential ? [lp_slack $pin slack_min] : 0 }]
    lappend before [list $pin $setup $hold]
  }
  replace_cell $name $to
  foreach entry $before {
    lassign $entry pin setup hold
    if { [lp_slack $pin slack_max] < min($setup, $floor) - 1e-3
         || ($sequential && [lp_slack $pin slack_min] < min($hold, 0) - 1e-3) } {
      replace_cell $name $from
      return 0
    }
  }
  return 1
}

proc lp_twin { master class } {
  return [lindex [lp_class $master] 0]_ASAP7_75t_$class
}

# moves of a cell, most leakage saved first
proc lp_moves { master } {
  if { [lindex [lp_class $master] 1] eq "L" } {
    return [list [lp_twin $master SRAM] [lp_twin $master R]]
  }
  return [list [lp_twin $master SRAM]]
}

# each pass: its floor over the guard, and the classes that it moves
set passes {}
foreach spec $::env(LP_PASSES) {
  if { ![regexp {^(\d+):(LR|L|R)$} $spec -> step movers] } {
    error "lp: cannot read the pass '$spec'"
  }
  lappend passes [list [expr { $guard + $step }] [split $movers ""]]
}
if { [lsearch -exact -index 0 $passes $guard] < 0 } {
  error "lp: no pass runs at the guard"
}
set first_floor [lindex $passes 0 0]
# a probe of sign-off's handling of a class takes only the first few swaps
set limit [expr { [info exists ::env(LP_SWAP_LIMIT)] ? $::env(LP_SWAP_LIMIT) : -1 }]
set swaps 0
set outcome [dict create]
set history [dict create]
set order [dict create]
set sequence 0
set pass 0
foreach entry $passes {
  lassign $entry floor movers
  incr pass
  if { ($pass > 1 && $total <= $aim) || $swaps == $limit } {
    puts [format "lp: pass %d at %.0f ps not run: the estimate stands at %.1f%% of release 1.1" \
      $pass $floor [expr { 100.0 * $total / $start_total }]]
    break
  }

  # this pass's cells: of a class that it moves, with slack at or over the floor
  set ranked {}
  foreach name [lsort [dict keys $original]] {
    set master [[[$block findInst $name] getMaster] getName]
    if { [lindex [lp_class $master] 1] ni $movers } {
      continue
    }
    set cell_floor $floor
    set slack [lp_output_slack $name]
    if { $slack < $cell_floor } {
      continue
    }
    if { $pass == 1 } {
      set target [lindex [lp_moves $master] 0]
      lappend ranked [list [expr { [lp_cell_leakage $name $master] - [lp_cell_leakage $name $target] }] $name [lp_moves $master] $cell_floor]
      continue
    }

    # each move by leakage saved per ps of slack spent, the best first: an
    # LVT cell near the guard mostly saves more as RVT than as HVT
    set options {}
    foreach target [lp_moves $master] {
      replace_cell $name $target
      set cost [expr { max($slack - [lp_output_slack $name], 0.01) }]
      replace_cell $name $master
      lappend options [list [expr { ([lp_cell_leakage $name $master] - [lp_cell_leakage $name $target]) / $cost }] $target]
    }
    set options [lsort -real -decreasing -index 0 $options]
    lappend ranked [list [lindex $options 0 0] $name [lmap option $options { lindex $option 1 }] $cell_floor]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]

  set taken 0
  set refused 0
  set stopped 0
  foreach entry $ranked {
    if { ($pass > 1 && $total <= $aim) || $swaps == $limit } {
      set stopped 1
      break
    }
    lassign $entry score name targets cell_floor
    set master [[[$block findInst $name] getMaster] getName]
    set done 0
    foreach target $targets {
      if { [lp_try $name $master $target $cell_floor] } {
        set total [expr { $total - [lp_cell_leakage $name $master] + [lp_cell_leakage $name $target] }]
        dict lappend history $name $master
        dict set order $name [incr sequence]
        dict set outcome $name [format "pass %d %s" $pass [lindex [lp_class $target] 1]]
        set done 1
        break
      }
    }
    if { $done } {
      incr taken
      incr swaps
    } else {
      incr refused
    }
  }
  puts [format "lp: pass %d, floor %.0f ps, moving %s: %d cells ranked, %d swapped, %d refused%s; estimate %.1f%% of release 1.1" \
    $pass $floor [join $movers ""] [llength $ranked] $taken $refused [expr { $stopped ? ", stopped at the aim" : "" }] \
    [expr { 100.0 * $total / $start_total }]]
}

# endpoint check; undo swaps on the worst path of each endpoint that broke
# an undo takes back a cell's last move only, so that an LVT cell that went
# to RVT and then to HVT keeps its first step
proc lp_restore { name } {
  if { ![dict exists $::history $name] } {
    return 0
  }
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  set steps [dict get $::history $name]
  set previous [lindex $steps end]
  replace_cell $name $previous
  set ::total [expr { $::total - [lp_cell_leakage $name $master] + [lp_cell_leakage $name $previous] }]
  if { [llength $steps] == 1 } {
    dict unset ::history $name
    dict set ::outcome $name "undone"
  } else {
    dict set ::history $name [lrange $steps 0 end-1]
    dict set ::order $name 0
    dict set ::outcome $name "stepped back"
  }
  return 1
}

# by the name that timing gives
proc lp_swapped { sta_name } {
  if { ![dict exists $::database_name $sta_name] } {
    return 0
  }
  set name [dict get $::database_name $sta_name]
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  return [expr { $master ne [lindex [dict get $::original $name] 0] }]
}

set undone 0
for {set round 0} {$round < 60} {incr round} {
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
  foreach entry [lrange $broken 0 19] {
    lassign $entry pin kind
    set name [get_full_name $pin]
    puts [format "lp:   %s %s now %.2f, before %.2f" $kind $name [lp_slack $pin [expr { $kind eq "max" ? "slack_max" : "slack_min" }]] \
      [dict get [expr { $kind eq "max" ? $endpoint_setup : $endpoint_hold }] $name]]
  }
  foreach entry $broken {
    lassign $entry pin kind
    set path [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
    set names {}
    foreach point [get_property [lindex $path 0] points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if { $cell ne "" && [lp_swapped [get_full_name $cell]] } {
        lappend names [get_full_name $cell]
      }
    }
    # A register's swap also changes the load on its clock net, and so the
    # clock arrival of every register on that net. With no swap left on the
    # path, those on the clock nets of its start and end are undone.
    set from_clock 0
    if { [llength $names] == 0 } {
      set from_clock 1
      foreach point_pin [list [get_property [lindex $path 0] startpoint] $pin] {
        set cell [get_cells -quiet -of_objects $point_pin]
        if { $cell eq "" } {
          continue
        }
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
          set net [get_nets -quiet -of_objects $clock_pin]
          if { $net eq "" } {
            continue
          }
          foreach load [get_pins -quiet -of_objects $net] {
            set load_cell [get_cells -quiet -of_objects $load]
            if { $load_cell ne "" && [lp_swapped [get_full_name $load_cell]] } {
              lappend names [get_full_name $load_cell]
            }
          }
        }
      }
    }
    # the latest move on the path first; a register's clock neighbours all
    set latest {}
    foreach sta_name [lsort -unique $names] {
      set name [dict get $database_name $sta_name]
      if { $from_clock } {
        incr undone [lp_restore $name]
      } elseif { $latest eq "" || [dict get $order $name] > [dict get $order $latest] } {
        set latest $name
      }
    }
    if { $latest ne "" } {
      incr undone [lp_restore $latest]
    }
  }
}
if { [llength $broken] != 0 } {
  error "lp: endpoints still broken after 60 rounds of undo"
}

# slew, capacitance and fan-out: undo the swapped cells on the nets of new
# misses
proc lp_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if { [string match "*(VIOLATED)*" $line] } {
      lappend names [lindex [regexp -inline -all {\S+} $line] 0]
    }
  }
  return $names
}

for {set round 0} {$round < 5} {incr round} {
  set violations [lp_violations]
  puts "lp: slew, capacitance and fan-out misses: $violations (start $start_violations)"
  set added 0
  foreach now $violations start $start_violations {
    if { $now > $start } {
      set added 1
    }
  }
  if { !$added } {
    break
  }
  set restored 0
  foreach pin_name [lp_violators] {
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set pins [list $pin]
    if { $net ne "" } {
      lappend pins {*}[get_pins -quiet -of_objects $net]
    }
    foreach other $pins {
      set cell [get_cells -quiet -of_objects $other]
      if { $cell ne "" && [lp_swapped [get_full_name $cell]] } {
        incr restored [lp_restore [dict get $database_name [get_full_name $cell]]]
      }
    }
  }
  puts "lp: $restored swaps undone for slew, capacitance or fan-out"
  incr undone $restored
  if { $restored == 0 } {
    break
  }
}
foreach now [lp_violations] start $start_violations {
  if { $now > $start } {
    error "lp: the swaps added slew, capacitance or fan-out misses"
  }
}

# moves taken
set final_swapped {}
set counts [dict create L-R 0 L-SRAM 0 R-SRAM 0]
foreach name [lsort [dict keys $original]] {
  set first [lindex [dict get $original $name] 0]
  set master [[[$block findInst $name] getMaster] getName]
  if { $master ne $first } {
    lappend final_swapped $name
    dict incr counts "[lindex [lp_class $first] 1]-[lindex [lp_class $master] 1]"
  }
}
puts "lp: [llength $final_swapped] swapped (LVT to RVT [dict get $counts L-R], LVT to HVT [dict get $counts L-SRAM],\
  RVT to HVT [dict get $counts R-SRAM]), $undone undone at the endpoint and limit checks"
puts [format "lp: estimated standard-cell leakage at TT %.1f nW, %.1f%% of release 1.1" \
  [expr { $total / 1e3 }] [expr { 100.0 * $total / $start_total }]]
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
puts $cells_file "instance\tmaster\tslack_ps\toutcome\tnew_master"
foreach name [lsort [dict keys $original]] {
  lassign [dict get $original $name] first slack
  set master [[[$block findInst $name] getMaster] getName]
  set result [expr { [dict exists $outcome $name] ? [dict get $outcome $name] : "kept" }]
  set bucket [expr { $slack >= $infinite ? "none" : int(floor($slack)) }]
  puts $cells_file "$name\t$first\t$bucket\t$result\t$master"
}
close $cells_file
set counts_file [open $::env(REPORTS_DIR)/lp_moves.txt w]
puts $counts_file "LVT to RVT\t[dict get $counts L-R]"
puts $counts_file "LVT to HVT\t[dict get $counts L-SRAM]"
puts $counts_file "RVT to HVT\t[dict get $counts R-SRAM]"
puts $counts_file "undone\t$undone"
close $counts_file

write_db $::env(RESULTS_DIR)/6_1_fill.odb
