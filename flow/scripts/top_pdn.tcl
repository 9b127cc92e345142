add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails of the top rows, straps up to the M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) \
  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_STRAP_PITCH) \
  -offset 0.5

# Sign-off draws a partition's current from the middle of each of its M6
# supply pins, so the writer's 107 mW enters along one column at its centre
# and runs along the 0.288 um pins to the nearest M7 strap. A VDD strap of
# M7 stands on that column, and the grid's first net, VSS, half a pitch
# before it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_x [expr { double([[$block getCoreArea] xMin]) / $units }]
set writer_x {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "cvb_writer" } {
    set box [$inst getBBox]
    set writer_x [expr { double([$box xMin] + [$box xMax]) / 2.0 / $units }]
  }
}
if { $writer_x eq "" } {
  utl::error FLW 981 "no cvb_writer instance to align the M7 straps to"
}
set m7_offset [expr { fmod($writer_x - $::env(M7_STRAP_PITCH) / 2.0 - $core_x, $::env(M7_STRAP_PITCH)) }]
if { $m7_offset < 0 } {
  set m7_offset [expr { $m7_offset + $::env(M7_STRAP_PITCH) }]
}
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $::env(M7_STRAP_PITCH) -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $::env(MESH_WIDTH) -pitch $::env(MESH_PITCH) \
  -offset [expr { $::env(MESH_PITCH) / 4.0 }]
add_pdn_stripe -grid top -layer M9 -width $::env(MESH_WIDTH) -pitch $::env(MESH_PITCH) \
  -offset [expr { $::env(MESH_PITCH) / 4.0 }]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default V6 and V8 arrays break the cut spacing rules, so both get a
# wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $::env(V6_CUT_PITCH)
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $::env(V8_CUT_PITCH)

# partitions: their M6 supply pins up to the top's M7 straps
define_pdn_grid -name partitions -macro -cells {cvb_tile cvb_writer} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $::env(V6_CUT_PITCH)

# Line SRAMs: their M4 supply bars up to the top's M5 straps. The grid keeps
# one row less clear than the rows do, so the rails beside the stack still
# meet the core straps.
set block [ord::get_db_block]
set row_height [expr { double([[[lindex [$block getRows] 0] getSite] getHeight]) \
  / [$block getDbUnitsPerMicron] }]
define_pdn_grid -name line_srams -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) [expr { $::env(MACRO_ROWS_HALO_Y) - $row_height }]]
add_pdn_stripe -grid line_srams -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(SRAM_STRAP_PITCH) -offset 1.0
add_pdn_connect -grid line_srams -layers {M4 M5}
add_pdn_connect -grid line_srams -layers {M5 M6}
