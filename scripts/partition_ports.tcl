set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
source $::env(CHECK_INPUTS)
source [file join [file dirname [info script]] read_libraries.tcl]

read_verilog $netlist($level)
link_design $level
read_spef $spef($level,$corner)

# the partition's own view of its ports, against its budgets
if { $stage($level) eq "routed" } {
  set ::clock_tree_built 1
}
if { [info exists ::env(CHECK_SDC)] } {
  read_sdc $::env(CHECK_SDC)
} else {
  read_sdc [file join [file dirname [info script]] .. constraints ${level}_func.sdc]
}
if { $stage($level) eq "routed" } {
  set_propagated_clock [all_clocks]
}

set ports [open $out w]
puts $ports "port\tdirection\tsetup\thold"
foreach port [get_ports *] {
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -through $port -path_delay $delay -group_path_count 1]
    lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
  }
  puts $ports "[get_full_name $port]\t[get_property $port direction]\t[join $slacks \t]"
}
close $ports
puts "partition ports: $level $corner, $stage($level) ($source($level)), [llength [get_ports *]] ports"
