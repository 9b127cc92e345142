# the platform's typical libraries, beside the partition's own macros
set corner $::env(ABSTRACT_CORNER)
if { $corner eq "typical" } {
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
read_db $::env(ABSTRACT_DATABASE)
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
