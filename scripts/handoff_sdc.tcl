source [file join [file dirname [info script]] handoff_design.tcl]
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set raw $::env(HANDOFF_OUT).raw
write_sdc -digits 4 $raw

# The committed constraints count every port delay from the clock arrival at
# a reference register, which write_sdc keeps as -reference_pin. Each is
# written as a number here: the late arrival for input max and output min
# delays and the early one for input min and output max delays, as the timer
# takes them. The timer also credits the clock path that the reference
# register shares with a port's register, which an ideal clock no longer
# gives, so the credit of the worst path through the port is folded in too.
proc clock_arrival {pin side} {
  set value [get_property [get_pins $pin] arrival_${side}_rise]
  if { $value eq "" } {
    error "no clock arrival at $pin"
  }
  return $value
}

proc common_path_credit {port side} {
  set object [get_ports $port]
  if { ![llength [find_timing_paths -through $object -path_delay $side -group_path_count 1]] } {
    return 0.0
  }
  with_output_to_variable report {
    report_checks -through $object -path_delay $side -format full_clock_expanded -digits 4
  }
  if { [regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $report -> credit] } {
    return $credit
  }
  return 0.0
}

set input [open $raw]
set output [open $::env(HANDOFF_OUT) w]
set pattern {^(set_(input|output)_delay) (\S+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set converted 0
puts $output "# $level in $::env(HANDOFF_MODE) mode at the $corner corner, written by the timer from\
  [file tail $::env(HANDOFF_SDC)] on the routed layout and its extracted parasitics, with every clock\
  arrival as a number"
while { [gets $input line] >= 0 } {
  if { [regexp {^# (generated-by|libraries):} $line] } {
    continue
  }
  if { [regexp $pattern $line -> command direction value before side after pin ports] } {
    set late [expr { ($direction eq "input") == ($side eq "max") }]
    set arrival [clock_arrival $pin [expr { $late ? "max" : "min" }]]
    if { ![regexp {^\[get_ports \{(\S+)\}\]$} $ports -> port] } {
      error "expected one port: $line"
    }
    set credit [common_path_credit $port $side]
    set value [expr { $direction eq "input" ? $value + $arrival - $credit : $value - $arrival - $credit }]
    set line [format "%s %.4f %s -%s %s%s" $command $value $before $side $after $ports]
    incr converted
  } elseif { [string match *-reference_pin* $line] } {
    error "unconverted reference pin: $line"
  }
  puts $output $line
}
close $input
close $output
file delete $raw

# timing under the committed constraints, which the written file must repeat
source [file join [file dirname [info script]] handoff_slacks.tcl]
write_slacks $::env(HANDOFF_OUT).slacks
puts "handoff sdc: $level $::env(HANDOFF_MODE) $corner, $converted port delays converted"
