# one corner a session, so that no view takes another corner's delays
set corner $::env(VIEW_CORNER)
if { $corner eq "typical" && [info exists ::env(TYPICAL_LIB_FILES)] } {
  set libs $::env(TYPICAL_LIB_FILES)
} elseif { $corner eq "typical" } {
  set libs $::env(TC_NLDM_LIB_FILES)
  if { [info exists ::env(ADDITIONAL_LIBS)] } {
    lappend libs {*}$::env(ADDITIONAL_LIBS)
  }
} else {
  set libs $::env([string toupper $corner]_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
