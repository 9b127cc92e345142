# The placer gathered the four tiles' launch registers near their shared
# fan-in, so the step of the northern tile crossed most of the tile column
# outside the tile (353 ps against a budget of 250 ps). Each register that
# drives a tile's left pin, with the inverter or buffer behind it, is moved
# into the launch strip beside that pin, as the pipeline plan has it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set strip_offset [expr { round($::env(LAUNCH_PIN_OFFSET) * $units) }]

proc signal_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

set moved 0
foreach tile [$block getInsts] {
  if { [[$tile getMaster] getName] ne "cvb_tile" } {
    continue
  }
  set tile_left [[$tile getBBox] xMin]
  foreach pin [$tile getITerms] {
    if { ![string match left_* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL" } {
      continue
    }
    set box [$pin getBBox]
    set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]

    # back from the pin through single-input cells to the register
    set path {}
    set driver [signal_driver [$pin getNet]]
    while { $driver ne "NULL" } {
      set inst [$driver getInst]
      if { [[$inst getMaster] isBlock] } {
        set path {}
        break
      }
      lappend path $inst
      if { [[$inst getMaster] isSequential] } {
        break
      }
      set inputs [signal_inputs $inst]
      if { [llength $inputs] != 1 || [llength $path] > 3 } {
        set path {}
        break
      }
      set driver [signal_driver [[lindex $inputs 0] getNet]]
    }
    if { [llength $path] == 0 || ![[[lindex $path end] getMaster] isSequential] } {
      utl::error FLW 961 "[$tile getName]/[[$pin getMTerm] getName] is not driven by a register\
        through single-input cells"
    }

    # side by side, westward from the pin
    set x [expr { $tile_left - $strip_offset }]
    foreach inst $path {
      set x [expr { $x - [[$inst getMaster] getWidth] }]
      $inst setLocation $x $pin_y
      $inst setPlacementStatus PLACED
    }
    incr moved
  }
}
if { $moved == 0 } {
  utl::error FLW 962 "no tile left pin found"
}
puts "launch: registers of $moved tile left pins moved beside their pins"
