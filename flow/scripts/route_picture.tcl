read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr { [info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : "" }]] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORTS_DIR)/6_final.png
