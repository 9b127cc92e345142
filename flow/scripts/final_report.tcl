# The constraints are read again before the parasitics, because a load set
# after read_spef is timed wrongly. Each corner reads the extracted file for
# itself, since a single read for both left fast-corner hold a few ps off.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_timing.rpt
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
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
  -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# hold of the shift paths
unset_case_analysis [get_ports scan_en]
puts "with scan_en free"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
