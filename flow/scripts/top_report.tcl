source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 1_2_yosys.sdc
estimate_parasitics -placement

# design figures and the DEF that the pictures read
set corner $::env(CORNERS)
if { $corner eq "slow" } {
  report_design_area
  write_def $::env(RESULTS_DIR)/3_place.def
}

puts "placed timing at the $corner corner"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

set report $::env(REPORTS_DIR)/3_place_top_paths_$corner.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} \
  -format full_clock_expanded >> $report

# worst path of each interface, in the log and in full in the report
set missing 0
set path_delay max
proc interface_path { label args } {
  global report missing path_delay
  set paths [find_timing_paths -path_delay $path_delay {*}$args]
  if { [llength $paths] == 0 } {
    puts [format "%-34s no path" $label]
    incr missing
    return
  }
  set path [lindex $paths 0]
  puts [format "%-34s %s slack %8.1f  from %s  to %s" $label $path_delay [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set file [open $report a]
  puts $file "\n$label"
  close $file
  report_checks -path_delay $path_delay -fields {slew capacitance fanout} \
    -format full_clock_expanded {*}$args >> $report
}

# the top's own registers and SRAMs, without the partitions
set own [get_cells -filter "is_macro == false" [all_registers -cells]]

interface_path "feature inputs" -from [get_ports {feat_valid feat_data*}]
interface_path "feat_ready" -to [get_ports feat_ready]
interface_path "launch to tile left inputs" -to [get_pins {u_tile*/left_*}]
interface_path "launch to tile 0 right input" -to [get_pins {u_tile0/right_in*}]
interface_path "right hop, tile 0 to 1" -through [get_pins {u_tile0/right_out*}]
interface_path "right hop, tile 1 to 2" -through [get_pins {u_tile1/right_out*}]
interface_path "right hop, tile 2 to 3" -through [get_pins {u_tile2/right_out*}]
interface_path "configuration to the partitions" -to [get_pins {u_tile*/config_* u_writer/config_*}]
interface_path "stall, writer to the top" -through [get_pins u_writer/stall] -to $own
interface_path "stall, writer to the tiles" -through [get_pins u_writer/stall] \
  -to [get_pins {u_tile*/stall}]
interface_path "tile words to the writer" -to [get_pins {u_writer/word*}]
interface_path "cost outputs" -to [get_ports {cost_valid cost_data* cost_first cost_last \
  cost_width* cost_offset*}]
interface_path "cost_ready" -from [get_ports cost_ready]

# Function mode keeps only the hold check on the scan hops between segments.
set ::path_delay min
interface_path "scan, top to tile 0" -to [get_pins {u_tile0/scan_in*}]
interface_path "scan, tile to tile" -to [get_pins {u_tile1/scan_in* u_tile2/scan_in* u_tile3/scan_in*}]
interface_path "scan, tile 3 to the writer" -to [get_pins {u_writer/scan_in*}]
set ::path_delay max
interface_path "scan outputs" -to [get_ports {scan_out*}]
interface_path "top registers" -from $own -to $own

if { $missing > 0 } {
  utl::error FLW 991 "$missing interfaces have no timed path"
}
