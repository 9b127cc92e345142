lassign $argv top sdc out_dir
set rtl_files [lrange $argv 3 end]

set_thread_count $::env(SYNTH_THREADS)

# libraries, in the order given
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Flip-flops are held to DFFHQNx1, which the scan swap turns into SDFHx1.
# Scan cells, latches and clock gates come only from the RTL or later steps.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DFFASRHQNx1_* SDF* DHL* DLL* ICG*}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# partitions stay boxes in the top
if {$top eq "cvb"} {
    read_rtl -top $top -blackbox cvb_tile -blackbox cvb_writer $rtl_files
} else {
    read_rtl -top $top $rtl_files
}

# Paths between registers are built with 5% more delay than the layout's own
# derate, because the product and scaling stages otherwise end with no room
# for what placement loses (the tile's trial went from -66 to -26 ps).
set_layout_estimate -figures {derate 0.05}

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_checks -path_count 8 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
