# The constraints are read again before the parasitics, because a load set
# after read_spef is timed wrongly. Each corner reads the extracted file for
# itself, since one read for both leaves fast-corner hold a few ps off.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

puts "final timing, function mode"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -path_delay min_max -corner $corner -format slack_only
}
report_clock_skew

set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} \
  -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# clock arrival at the partitions against the top's registers
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
  if { [regexp {^u_(tile|writer)|u_macro/} [get_full_name $pin]] } {
    continue
  }
  set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  incr count
}
puts [format "clock arrival, top registers, mean of %d: %.1f" $count [expr { $sum / $count }]]
foreach pin [get_pins {u_tile*/clk u_writer/clk u_line_memory*/clk}] {
  puts [format "  %-48s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
foreach corner $::env(CORNERS) {
  report_clock_latency -corner $corner -include_internal_latency
}

# hold of the shift paths
unset_case_analysis [get_ports scan_en]
puts "with scan_en free"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
