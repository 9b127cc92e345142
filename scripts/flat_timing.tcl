set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
source $::env(CHECK_INPUTS)
source [file join [file dirname [info script]] read_libraries.tcl]

foreach level {cvb_tile cvb_writer cvb} {
  read_verilog $netlist($level)
}
link_design -hier cvb

# partition instances and their levels
set partitions {u_tile0 cvb_tile u_tile1 cvb_tile u_tile2 cvb_tile u_tile3 cvb_tile u_writer cvb_writer}
foreach {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if { $cell eq "" || ![string match ${module}* [get_property $cell ref_name]] } {
    puts "flat timing: no instance $instance of $module in the top"
    exit 1
  }
}

read_spef $spef(cvb,$corner)
foreach {instance module} $partitions {
  read_spef -path $instance $spef($module,$corner)
}

# Clocks propagate only when every level has its tree. While the top is
# placed, its clock net is one unbuffered net, so all clocks stay ideal.
set routed [expr {$stage(cvb) eq "routed" && $stage(cvb_tile) eq "routed" && $stage(cvb_writer) eq "routed"}]
if { $routed } {
  set ::clock_tree_built 1
}
read_sdc [file join [file dirname [info script]] .. constraints cvb_$mode.sdc]
read_sdc [file join [file dirname [info script]] .. constraints cvb_flat.sdc]
if { $routed } {
  set_propagated_clock [all_clocks]
}

# every net with a load must carry parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin eq "" } {
    puts "flat timing: cannot read the annotation line '$line'"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    if { [incr unannotated] <= 10 } {
      puts "flat timing: no parasitics on $name"
    }
  }
}

# worst paths
set report $out.paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report

# slack through every partition port, for the budget check
set ports [open $out.ports w]
puts $ports "instance\tport\tdirection\tsetup\thold"
foreach {instance module} $partitions {
  foreach pin [get_pins $instance/*] {
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
      lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
    }
    puts $ports "$instance\t[get_property $pin lib_pin_name]\t[get_property $pin direction]\t[join $slacks \t]"
  }
}
close $ports

# summary
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set failing_setup [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set failing_hold [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set basis [expr {$routed ? "routed, propagated clocks" : "top $stage(cvb), ideal clocks"}]
set summary [format "flat %s %s: setup %.1f ps (%d failing), hold %.1f ps (%d failing), %d nets without parasitics, %s" \
  $mode $corner $setup $failing_setup $hold $failing_hold $unannotated $basis]
puts $summary
set file [open $out.summary w]
puts $file $summary
close $file

exit [expr {$setup < 0 || $hold < 0 || $unannotated > 0}]
