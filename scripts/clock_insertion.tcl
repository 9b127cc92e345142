set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
source $::env(CHECK_INPUTS)
source [file join [file dirname [info script]] read_libraries.tcl]

foreach level {cvb_tile cvb_writer cvb} {
  if { $stage($level) ne "routed" } {
    puts "clock insertion: $level is $stage($level), not routed"
    exit 1
  }
  read_verilog $netlist($level)
}
link_design -hier cvb
read_spef $spef(cvb,$corner)
foreach {instance module} {u_tile0 cvb_tile u_tile1 cvb_tile u_tile2 cvb_tile u_tile3 cvb_tile u_writer cvb_writer} {
  read_spef -path $instance $spef($module,$corner)
}
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints cvb_func.sdc]
read_sdc [file join [file dirname [info script]] .. constraints cvb_flat.sdc]
set_propagated_clock [all_clocks]

# rising-edge arrival from the clk port at every register and SRAM clock pin
set groups {}
set srams [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set seen {}
foreach pin [concat [all_registers -clock_pins] $srams] {
  set name [get_full_name $pin]
  if { [dict exists $seen $name] } {
    continue
  }
  dict set seen $name 1
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { $early eq "" || $late eq "" } {
    continue
  }
  if { [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] } {
    set group sram
  } elseif { [string match u_tile* $name] } {
    set group cvb_tile
  } elseif { [string match u_writer/* $name] } {
    set group cvb_writer
  } else {
    set group cvb
  }
  dict lappend groups $group [list $early $late]
  dict lappend groups all [list $early $late]
}
if { ![dict exists $groups all] } {
  puts "clock insertion: no clock reaches a register"
  exit 1
}

set file [open $out w]
puts $file "group\tpins\tearliest_ps\tmean_ps\tlatest_ps"
foreach group {cvb cvb_tile cvb_writer sram all} {
  if { ![dict exists $groups $group] } {
    continue
  }
  set pins [dict get $groups $group]
  set earliest [tcl::mathfunc::min {*}[lmap pair $pins { lindex $pair 0 }]]
  set latest [tcl::mathfunc::max {*}[lmap pair $pins { lindex $pair 1 }]]
  set mean [expr { [tcl::mathop::+ {*}[lmap pair $pins { expr { ([lindex $pair 0] + [lindex $pair 1]) / 2 } }]] / [llength $pins] }]
  puts $file [format "%s\t%d\t%.1f\t%.1f\t%.1f" $group [llength $pins] $earliest $mean $latest]
}
foreach pin [get_pins {u_tile*/clk u_writer/clk}] {
  puts $file [format "%s\t1\t%.1f\t-\t%.1f" [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $file
puts "clock insertion: $corner, [llength [dict get $groups all]] clock pins"
