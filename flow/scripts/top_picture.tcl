read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

set hidden {
  -display_option {Nets/Power false}
  -display_option {Nets/Ground false}
  -display_option {Instances/Physical/* false}
}

# whole die, then the top's own cells west of the writer at a scale where they are drawn
save_image -width 1000 {*}$hidden $::env(REPORTS_DIR)/3_place_die.png

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set east 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "cvb_tile" } {
    set east [expr { max($east, [[$inst getBBox] xMax]) }]
  }
}
set die [$block getDieArea]
set area [list 0 0 [expr { ($east + 5 * $units) / double($units) }] \
  [expr { [$die yMax] / double($units) }]]
save_image -width 1000 -area $area {*}$hidden $::env(REPORTS_DIR)/3_place_west.png
