source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc

set block [ord::get_db_block]

# release 1.0's timing, on its own extraction
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_RELEASE_SPEF)
}
puts "release 1.0 timing"
report_worst_slack -max
report_worst_slack -min

# edits of the patch
set touched {}

proc eco_net { name } {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_gate { master name args } {
  global touched
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net_name} $args {
    set net [$block findNet $net_name]
    [$inst findITerm $pin] connect $net
    lappend touched $net_name
  }
}

proc eco_rewire { register pin net_name } {
  global touched
  set block [ord::get_db_block]
  set iterm [[$block findInst $register] findITerm $pin]
  lappend touched [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  lappend touched $net_name
}

proc eco_remove { name } {
  global touched
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
      lappend touched [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}

remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH)
set touched [lsort -unique $touched]

# The new gates start at the mean of their placed pins' cells and are
# legalized with every other cell locked, so that nothing else moves.
set new_cells {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "NONE" } {
    lappend new_cells $inst
  }
}
set held {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if { $status eq "PLACED" } {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE" } {
          continue
        }
        set box [$other_inst getBBox]
        set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
        incr count
      }
    }
    if { $count > 0 } {
      $inst setLocation [expr { $x / $count }] [expr { $y / $count }]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if { [$inst getPlacementStatus] eq "NONE" } {
    error "ECO: [$inst getName] has no placed neighbour"
  }
}
detailed_placement
check_placement -verbose
puts "ECO: [llength $new_cells] cells placed, [llength $touched] nets to route"

# new routes for the touched nets only
foreach name $touched {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

write_db $::env(RESULTS_DIR)/6_0_routed.odb

# Repair on extracted wires with every cell of release 1.0 held in size and
# place, so that only the new cells are resized and buffers split the loads
# that they add.
foreach inst $held {
  $inst setDoNotTouch 1
}
source $::env(POST_DETAIL_ROUTE_TCL)
foreach inst $held {
  $inst setDoNotTouch 0
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set touched_file [open $::env(REPORTS_DIR)/eco_touched_nets.txt w]
puts $touched_file [join $touched "\n"]
close $touched_file

write_db $::env(RESULTS_DIR)/6_1_fill.odb
