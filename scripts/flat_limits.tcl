set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
source $::env(CHECK_INPUTS)
source [file join [file dirname [info script]] read_libraries.tcl]

foreach level {cvb_tile cvb_writer cvb} {
  if { $stage($level) ne "routed" } {
    puts "flat limits: $level is $stage($level), not routed"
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
read_sdc [file join [file dirname [info script]] .. constraints cvb_$mode.sdc]
read_sdc [file join [file dirname [info script]] .. constraints cvb_flat.sdc]
set_propagated_clock [all_clocks]

if { [info exists ::env(CHECK_SDC)] } {
  read_sdc $::env(CHECK_SDC)
}

# worst pin of each limit, then every pin over its limit
with_output_to_variable worst { report_check_types -max_slew -max_capacitance -digits 2 }
with_output_to_variable violators { report_check_types -max_slew -max_capacitance -violators -digits 2 }
set file [open $out.limits w]
puts $file $worst
puts $file $violators
close $file

set results {}
foreach check {slew capacitance} {
  set section ""
  set worst_slack "-"
  set worst_pin "-"
  foreach line [split $worst "\n"] {
    if { [regexp {^max (slew|capacitance)} $line -> section] } {
      continue
    }
    if { $section eq $check && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit value slack] } {
      set worst_slack $slack
      set worst_pin $pin
      set section ""
    }
  }
  set count 0
  set section ""
  foreach line [split $violators "\n"] {
    regexp {^max (slew|capacitance)} $line -> section
    if { $section eq $check && [string match *VIOLATED* $line] } {
      incr count
    }
  }
  if { $worst_pin eq "-" } {
    puts "flat limits: no max $check report"
    exit 1
  }
  lappend results $check $worst_slack $worst_pin $count
}
set summary [format "flat %s %s: max %s slack %s ps at %s, %d violations; max %s slack %s fF at %s, %d violations" \
  $mode $corner {*}$results]
puts $summary
set file [open $out.limits.summary w]
puts $file $summary
close $file

exit [expr { [lindex $results 3] + [lindex $results 7] > 0 }]
