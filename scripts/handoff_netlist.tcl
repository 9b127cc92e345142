set level $::env(HANDOFF_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL SRAM} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x128.lef
if { $level eq "cvb" } {
  foreach partition {cvb_tile cvb_writer} {
    read_lef $::env(HANDOFF_VIEWS)/$partition/$partition.lef
  }
}
read_def $::env(HANDOFF_DEF)

# Only masters without a signal pin are taken out: taps, fill and decap.
# Tie cells drive logic and stay.
set physical {}
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [dict exists $counts $name] } {
    dict incr counts $name
    continue
  }
  dict set counts $name 1
  set signals 0
  foreach terminal [$master getMTerms] {
    if { [$terminal getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { !$signals && ![$master isBlock] } {
    lappend physical $name
  }
}

write_verilog $::env(HANDOFF_OUT)/${level}_physical.v
write_verilog -remove_cells $physical $::env(HANDOFF_OUT)/$level.v
set removed 0
foreach name $physical {
  incr removed [dict get $counts $name]
}
puts "handoff netlist: $level, [llength [[ord::get_db_block] getInsts]] instances, $removed physical-only of [join [lsort $physical] {, }]"
