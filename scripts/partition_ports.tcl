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
# Port delays count from a reference register at the mean clock arrival,
# which the constraints pick when they are read. Thousands of registers lie
# within a fraction of a ps of the mean, so a session of its own may pick
# another register than the level's sign-off did, on another branch of the
# tree, and so give its ports another clock reconvergence credit (the
# writer of release 1.2 read its cost_data outputs 32 ps better so than from
# its sign-off's register). A level with a sign-off run is therefore timed from the reference
# register of that run at this corner, read from the constraints that it
# wrote, with the project's constraints otherwise unchanged.
set constraints [file join [file dirname [info script]] .. constraints]
if { [info exists ::env(CHECK_SDC)] } {
  read_sdc $::env(CHECK_SDC)
  set reference "the constraints' own pick"
} elseif { [info exists ::env(CHECK_EFFECTIVE)] || [info exists effective($level,$corner)] } {
  if { [info exists ::env(CHECK_EFFECTIVE)] } {
    set effective_sdc $::env(CHECK_EFFECTIVE)
  } else {
    set effective_sdc $effective($level,$corner)
  }
  if { [catch { open $effective_sdc } handle] } {
    puts "partition ports: cannot read sign-off's constraints $effective_sdc"
    exit 1
  }
  set text [read $handle]
  close $handle
  set names [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  if { [llength $names] != 1 } {
    puts "partition ports: $effective_sdc names [llength $names] reference pins, not one"
    exit 1
  }
  regexp -- {\{([^\}]+)\}} [lindex $names 0] -> reference
  if { [get_pins -quiet $reference] eq "" } {
    puts "partition ports: sign-off's reference pin $reference is not in $netlist($level)"
    exit 1
  }
  set copies [file rootname $out].constraints
  file mkdir $copies
  foreach sdc [list ${level}_func.sdc ${level}_ports.sdc] {
    set handle [open [file join $constraints $sdc]]
    set text [read $handle]
    close $handle
    set count [regsub -all -- {\[at_mean_arrival clk\]} $text "\[list -clock clk -reference_pin \[get_pins {$reference}\]\]" text]
    if { $sdc eq "${level}_ports.sdc" && $count != 1 } {
      puts "partition ports: $sdc sets its port delays from at_mean_arrival $count times, not once"
      exit 1
    }
    set handle [open [file join $copies $sdc] w]
    puts -nonewline $handle $text
    close $handle
  }
  read_sdc [file join $copies ${level}_func.sdc]
  set reference "sign-off's reference pin $reference"
} else {
  read_sdc [file join $constraints ${level}_func.sdc]
  set reference "the constraints' own pick"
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
puts "partition ports: $level $corner, $stage($level) ($source($level)), [llength [get_ports *]] ports, delays from $reference"
