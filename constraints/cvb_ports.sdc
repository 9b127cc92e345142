set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The line SRAMs have only a typical view, so they get a 10% derate instead
# of the 5% of the other cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# feature stream from the extractor that abuts the west edge
set feat_inputs [get_ports {feat_valid feat_data*}]
set_input_delay {*}$outside -max 360 $feat_inputs
set_input_delay {*}$outside -min 0 $feat_inputs
set_output_delay {*}$outside -max 360 [get_ports feat_ready]
set_output_delay {*}$outside -min 0 [get_ports feat_ready]

# cost stream to the aggregation engine across the channel east of the block
set cost_outputs [get_ports {cost_valid cost_data* cost_first cost_last cost_width* cost_offset*}]
set_output_delay {*}$outside -max 420 $cost_outputs
set_output_delay {*}$outside -min 0 $cost_outputs
set_input_delay {*}$outside -max 420 [get_ports cost_ready]
set_input_delay {*}$outside -min 0 [get_ports cost_ready]

# Reset and scan come from the NPU beside the block and are budgeted like
# the feature input.
set south_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 360 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

# scan_out leaves the writer's lockup latches after the falling edge, so the
# NPU's scan network gets 150 ps and the route from the writer keeps the rest.
set_output_delay {*}$outside -max 150 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
