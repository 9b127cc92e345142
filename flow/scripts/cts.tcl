# clock wires are routed on M4 and above
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers, so their clock pins stay off the net until
# the register tree is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    utl::error FLW 941 "macro [$inst getName] has no clock pin on a net"
  }
  lappend ::sram_clock_pins $pin
  $pin disconnect
}
puts "clock tree: [llength $::sram_clock_pins] macro clock pins held off the tree"
