# plain flop master to its scan twin, empty when there is none
proc scan_twin { master_name } {
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if { [regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master_name -> vt] } {
    return SDFHx4_ASAP7_75t_$vt
  }
  return ""
}
