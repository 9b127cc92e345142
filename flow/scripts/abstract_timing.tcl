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

# A database with a clock tree gives its own insertion delay to the view,
# which the top's tree balances against. Without propagated clocks the view
# would carry the placement estimate of an ideal clock instead.
set database [file rootname $::env(ABSTRACT_DATABASE)]
set stage [file tail $database]
if { [regexp {^(4_|5_|6_)} $stage] } {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
if { [info exists ::clock_tree_built] } {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if { [file exists $database.spef] } {
  read_spef $database.spef
} else {
  estimate_parasitics -placement
}

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
