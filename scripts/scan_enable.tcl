set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
source $::env(CHECK_INPUTS)
source [file join [file dirname [info script]] read_libraries.tcl]

foreach level {cvb_tile cvb_writer cvb} {
  if { $stage($level) ne "routed" } {
    puts "scan enable: $level is $stage($level), not routed"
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
read_sdc [file join [file dirname [info script]] .. constraints cvb_shift.sdc]
read_sdc [file join [file dirname [info script]] .. constraints cvb_flat.sdc]
set_propagated_clock [all_clocks]

# Both modes hold scan_en constant, so the case is taken off here and the
# port driven at the clock edge, to time the tree to every SE pin.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]

set earliest {}
set latest {}
set count 0
foreach pin [get_pins -hierarchical */SE] {
  foreach edge {rise fall} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if { $early eq "" || $late eq "" } {
      continue
    }
    lappend earliest $early
    lappend latest $late
  }
  incr count
}
if { !$count || ![llength $latest] } {
  puts "scan enable: scan_en reaches no SE pin"
  exit 1
}
set summary [format "scan enable %s: %d SE pins, scan_en to SE %.1f to %.1f ps" $corner $count \
  [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]]
set file [open $out w]
puts $file $summary
close $file
puts $summary
