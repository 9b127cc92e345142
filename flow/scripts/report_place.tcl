source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 1_2_yosys.sdc
estimate_parasitics -placement

set corner $::env(CORNERS)
set report $::env(REPORTS_DIR)/3_place_$corner.rpt

# design figures and the DEF that the checks and pictures read
if { $corner eq "slow" } {
  report_design_area
  write_def $::env(RESULTS_DIR)/3_place.def
  write_verilog $::env(RESULTS_DIR)/3_place.v
}

# placed timing with ideal clocks, function mode
puts "placed timing at the $corner corner"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
  -format full_clock_expanded >> $report

# Shift paths are hold paths at any period, so hold is also read with scan_en
# free, as repair after the clock tree will see it.
unset_case_analysis [get_ports scan_en]
puts "with scan_en free"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  >> $report

# A setup repair of the placed netlist in memory, not saved, tells a path
# that buffering mends from one that the logic must change for.
if { $corner eq "slow" } {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -repair_tns 100
  estimate_parasitics -placement
  puts "after a trial setup repair, not saved"
  report_worst_slack -max
  report_tns -max
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $::env(REPORTS_DIR)/3_place_slow_repaired.rpt
}
