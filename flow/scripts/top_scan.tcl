set db [ord::get_db]
set block [ord::get_db_block]
set chains 16
set lockup [$db findMaster $::env(SCAN_LOCKUP_CELL)]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The partition pin that a scan input port feeds, and the cells between
# them: the port buffer first, then the buffers of an earlier repair.
proc partition_path { port_name } {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set cells {}
  while { 1 } {
    set loads [lmap iterm [$net getITerms] {
      expr { [$iterm isOutputSignal] ? [continue] : $iterm }
    }]
    if { [llength $loads] != 1 } {
      break
    }
    set load [lindex $loads 0]
    if { [[[$load getInst] getMaster] isBlock] } {
      return [list $load $cells]
    }
    set next NULL
    foreach iterm [[$load getInst] getITerms] {
      if { [$iterm isOutputSignal] } {
        set next [$iterm getNet]
      }
    }
    if { $next eq "NULL" } {
      break
    }
    lappend cells [$load getInst]
    set net $next
  }
  utl::error FLW 982 "$port_name feeds no partition through a single path, net [$net getName]"
}

# scan flops of the top by location, west to east
set flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SI] ne "NULL" } {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if { $count < $chains } {
  utl::error FLW 981 "only $count scan flops for $chains chains"
}

# Each chain takes an equal strip of the top's flops and threads it from its
# port to the nearest flop not yet taken. Function mode times scan_in to the
# first flop behind the full input budget, so that flop must be the nearest.
# The chain hands over to the first partition through a lockup latch.
for { set chain 0 } { $chain < $chains } { incr chain } {
  lassign [partition_path "scan_in\[$chain\]"] handover_pin cells
  set partition [$handover_pin getInst]
  $handover_pin disconnect

  # The repair buffers lead to the partition, not to the top's flops, so
  # the chain starts at the port buffer and they are removed.
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if { [llength $cells] > 0 } {
    foreach iterm [[lindex $cells 0] getITerms] {
      if { [$iterm isOutputSignal] } {
        set previous [$iterm getNet]
      }
    }
  }
  foreach cell [lrange $cells 1 end] {
    foreach iterm [$cell getITerms] {
      if { [$iterm isOutputSignal] } {
        set dead [$iterm getNet]
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $dead
  }

  set first [expr { $chain * $count / $chains }]
  set last [expr { ($chain + 1) * $count / $chains - 1 }]
  set remaining [lrange $flops $first $last]
  set port_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set x [$port_box xMin]
  set y [$port_box yMin]
  set strip {}
  while { [llength $remaining] > 0 } {
    set nearest 0
    set best_distance 1e18
    set index 0
    foreach entry $remaining {
      set distance [expr { abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set nearest $index
      }
      incr index
    }
    set entry [lindex $remaining $nearest]
    set remaining [lreplace $remaining $nearest $nearest]
    lappend strip $entry
    lassign $entry inst x y
  }
  foreach entry $strip {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # latch on the clock of the last flop, at the partition's pin
  set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
  set handover [odb::dbNet_create $block "scan_handover_$chain"]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[[lindex $strip end 0] findITerm CLK] getNet]
  [$latch findITerm Q] connect $handover
  $handover_pin connect $handover
  set pin_box [$handover_pin getBBox]
  $latch setLocation [$pin_box xMin] [$pin_box yMax]
  $latch setPlacementStatus PLACED
  puts "scan: chain $chain has [llength $strip] top flops and hands over to\
    [$partition getName]/scan_in\[$chain\] through [$latch getName]"
}

# supplies of the cells added here
global_connect
