source [file join [file dirname [info script]] handoff_design.tcl]
set written $::env(HANDOFF_OUT)

# the file must stand alone
set text [read [set file [open $written]]]
close $file
foreach word {source reference_pin at_mean_arrival mean_clock_arrival} {
  if { [regexp -line "^\[^#\]*\\m$word\\M" $text line] } {
    puts "handoff sdc check: $written still uses $word: $line"
    exit 1
  }
}
if { [catch { read_sdc $written } message] } {
  puts "handoff sdc check: $written does not read back: $message"
  exit 1
}

source [file join [file dirname [info script]] handoff_slacks.tcl]
write_slacks $written.readback

# every slack within 1 ps of the committed constraints
proc read_slacks {file} {
  set slacks {}
  set input [open $file]
  while { [gets $input line] >= 0 } {
    lassign [split $line \t] name check slack
    dict set slacks "$name $check" $slack
  }
  close $input
  return $slacks
}
set committed [read_slacks $written.slacks]
set readback [read_slacks $written.readback]
set failed 0
set ports 0
set largest 0.0
dict for {key slack} $committed {
  if { ![dict exists $readback $key] } {
    puts "handoff sdc check: $key has a slack of $slack under the committed constraints and none from $written"
    incr failed
    continue
  }
  set difference [expr { abs([dict get $readback $key] - $slack) }]
  set largest [expr { max($largest, $difference) }]
  if { $difference > 1.0 } {
    puts "handoff sdc check: $key is $slack ps under the committed constraints and [dict get $readback $key] ps from $written"
    incr failed
  }
}
foreach key [dict keys $readback] {
  if { ![dict exists $committed $key] } {
    puts "handoff sdc check: $key is timed from $written only"
    incr failed
  }
}
puts [format "handoff sdc check: %s %s %s, %d slacks compared, largest difference %.2f ps, %d over 1 ps" \
  $level $::env(HANDOFF_MODE) $corner [dict size $committed] $largest $failed]
exit [expr { $failed > 0 }]
