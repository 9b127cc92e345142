set db [ord::get_db]
set block [ord::get_db_block]
set chains 16
set lockup [$db findMaster $::env(SCAN_LOCKUP_CELL)]

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 921 "no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc is_port_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Past the port buffer. An input that drove nothing had none, so it gets one
# here and every scan port keeps a buffer.
proc inner_input { net chain } {
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [is_port_buffer [[lindex $loads 0] getInst]] } {
    set buffer_out [[[lindex $loads 0] getInst] findITerm Y]
    if { [$buffer_out getNet] ne "NULL" } {
      return [$buffer_out getNet]
    }
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER_CELL)] \
    "scan_in_buffer_$chain"]
  set inner [odb::dbNet_create $block "scan_in_inner_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set pin_box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  return $inner
}

# take away what drove a net that now has no loads, back to the tie cell
proc release { net } {
  while { [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match TIE* $master] } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      return
    }
    if { ![string match BUF* $master] } {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# scan flops by location, west to east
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
  utl::error FLW 922 "only $count scan flops for $chains chains"
}
set core [$block getCoreArea]

# each chain takes an equal strip of the flops and runs it north to south
for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { $chain * $count / $chains }]
  set last [expr { ($chain + 1) * $count / $chains - 1 }]
  set strip [lsort -integer -decreasing -index 2 [lrange $flops $first $last]]

  set previous [inner_input [port_net "scan_in\[$chain\]"] $chain]
  foreach entry $strip {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The netlist ties the output ports low. Buffer removal leaves them all on
  # one tie net, so each port is taken off it onto a new buffer of its own.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [port_net "scan_out\[$chain\]"]
  set driver [driver_of $tied]
  set out_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
  if { $driver ne "NULL" && [llength [$tied getBTerms]] == 1 && [is_port_buffer [$driver getInst]] } {
    set input [[$driver getInst] findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $out_net
  } elseif { $driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]] } {
    $port disconnect
    set port_side [odb::dbNet_create $block "scan_out_port_$chain"]
    $port connect $port_side
    set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_PORT_BUFFER_CELL)] \
      "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $out_net
    [$buffer findITerm Y] connect $port_side
  } else {
    utl::error FLW 923 "scan_out\[$chain\] is driven by [[$driver getInst] getName]"
  }
  release $tied

  # The lockup latch stands at the port, where its half cycle is not spent on
  # wire, and a buffer beside the last flop keeps that wire off the flop,
  # whose output may also be on a functional path.
  set tail [lindex $strip end 0]
  set tail_buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_PORT_BUFFER_CELL)] \
    "scan_tail_buffer_$chain"]
  set tail_net [odb::dbNet_create $block "scan_tail_$chain"]
  [$tail_buffer findITerm A] connect $previous
  [$tail_buffer findITerm Y] connect $tail_net
  lassign [centre $tail] x y
  $tail_buffer setLocation $x $y
  $tail_buffer setPlacementStatus PLACED

  set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
  [$latch findITerm D] connect $tail_net
  [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
  [$latch findITerm Q] connect $out_net
  set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set x [expr { max([$core xMin], min([$core xMax] - [[$latch getMaster] getWidth], [$pin_box xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax] - [[$latch getMaster] getHeight], [$pin_box yMin])) }]
  foreach inst [list $latch [$block findInst "scan_out_buffer_$chain"]] {
    if { $inst ne "NULL" } {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  puts "scan: chain $chain has [llength $strip] flops and ends in [$latch getName]"
}

# supplies of the cells added here
global_connect
