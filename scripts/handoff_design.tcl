set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL SRAM} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x128.lef

# the kit's HVT files are named SRAM, with no VT after it
foreach vt {LVT RVT SLVT SRAM} {
  foreach group {SIMPLE AO OA INVBUF SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# the top sees each partition through its own LEF and Liberty of this corner
if { $level eq "cvb" } {
  foreach partition {cvb_tile cvb_writer} {
    read_lef $::env(HANDOFF_VIEWS)/$partition/$partition.lef
    read_liberty $::env(HANDOFF_VIEWS)/$partition/${partition}_$corner.lib
  }
}

read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
