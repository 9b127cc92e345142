foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DATABASE)

set database [file rootname $::env(ABSTRACT_DATABASE)]
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if { [file exists $database.spef] } {
  read_spef $database.spef
} else {
  estimate_parasitics -placement
}

# Mean arrival at the partition's own flip-flops and latches at the slow
# corner. Its SRAMs are left out, because no port path of the top ends on
# them.
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
  if { [regexp {u_macro/} [get_full_name $pin]] } {
    continue
  }
  set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  incr count
}
if { $count == 0 } {
  utl::error FLW 954 "no register clock pin in $::env(ABSTRACT_DATABASE)"
}
set insertion [expr { $sum / $count }]
puts [format "insertion delay of %s: %.1f ps over %d registers" $::env(DESIGN_NAME) $insertion $count]
set file [open $::env(INSERTION_FILE) w]
puts $file [format "%.1f" $insertion]
close $file
