source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 1_2_yosys.sdc

set faults {}

# constraints that match nothing
foreach sdc $::env(CHECK_SDC_FILES) {
  with_output_to_variable messages { read_sdc $sdc }
  foreach line [split $messages "\n"] {
    if { [string match "*not found*" $line] } {
      lappend faults "$sdc: $line"
    }
  }
}
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc

# unconstrained endpoints and unclocked registers
with_output_to_variable messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
}
foreach line [split [string trim $messages] "\n"] {
  if { $line ne "" } {
    lappend faults "timing setup: $line"
  }
}

# macros inside the core, unrotated, and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "macro $name lies outside the core"
  }
  if { [$inst getOrient] ni {R0 MY MX R180} } {
    lappend faults "macro $name is [$inst getOrient], not R0, MY, MX or R180"
  }
  if { ![$inst isFixed] } {
    lappend faults "macro $name is not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && \
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# legal placement of the cells
if { [catch { check_placement -verbose } message] } {
  lappend faults "placement: $message"
}

# every supply pin on a supply net, and each supply net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    lappend faults "grid $net: $message"
  }
}

foreach fault $faults {
  puts "FAULT $fault"
}
if { [llength $faults] > 0 } {
  error "[llength $faults] placement faults"
}
puts "placement check passed: [llength $macros] macros, constraints, supplies and endpoints clean"
