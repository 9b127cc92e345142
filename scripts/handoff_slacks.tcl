# worst setup and hold slack, and those through each port
proc write_slacks {file} {
  set out [open $file w]
  puts $out [format "worst\tsetup\t%.2f" [sta::worst_slack -max]]
  puts $out [format "worst\thold\t%.2f" [sta::worst_slack -min]]
  set ports {}
  foreach port [get_ports *] {
    lappend ports [list [get_full_name $port] $port]
  }
  foreach entry [lsort -index 0 $ports] {
    lassign $entry name port
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -through $port -path_delay $delay -group_path_count 1]
      if { [llength $paths] } {
        puts $out [format "%s\t%s\t%.2f" $name $check [get_property [lindex $paths 0] slack]]
      }
    }
  }
  close $out
}
