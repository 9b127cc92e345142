set_wire_rc -clock -layer M5

# The tree builder would give the line SRAMs a macro tree of their own,
# clocked well ahead of the top's registers. Their clock pins are taken off
# the clock net here and hung on the register tree after it is built. The
# partitions stay on the net, so the builder reaches each of them early by
# the insertion delay in its timing view.
set ::line_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne $::env(LINE_SRAM) } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    utl::error FLW 951 "line SRAM [$inst getName] has no clock pin on a net"
  }
  lappend ::line_sram_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
if { [llength $::line_sram_clock_pins] != 6 } {
  utl::error FLW 952 "found [llength $::line_sram_clock_pins] line SRAMs, not 6"
}
puts "clock tree: [llength $::line_sram_clock_pins] line SRAM clock pins held off the tree"
