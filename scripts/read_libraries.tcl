set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS fast FF} $::env(CHECK_CORNER)]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL SRAM} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x128.lef

# SLVT and HVT are read too, so that a netlist that uses them still links and the
# share check sees them; the kit's HVT files are named SRAM, with no VT after it
foreach vt {LVT RVT SLVT SRAM} {
  foreach group {SIMPLE AO OA INVBUF SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib*] 0]
  }
}

# the SRAMs have a typical view only: each level's constraints derate its own
# SRAMs, and constraints/cvb_flat.sdc those of every level in a flat run
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
