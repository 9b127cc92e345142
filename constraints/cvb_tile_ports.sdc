set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half_period [expr {[get_property [get_clocks clk] period] / 2}]

# Every budget below is the time spent outside the tile, counted from the
# mean clock arrival. Each is the larger of two figures: the floorplan's
# estimate (a register and its port buffer 90 ps, a port buffer and setup
# 50 ps, buffered wire about 1 ps/um, and 30 ps for the clock paths that the
# top and the tile do not share), and the time outside that the flat timing
# of the routed design measured after the top's tree, over all four tiles,
# plus 10 ps and rounded up to 10 ps (make check-budgets at commit 689c4c5).
# The left and right budgets were raised again from the flat timing of the
# layouts of commit 0b2e555, by 40 ps over the largest time outside and
# rounded up to 10 ps, because the top's paths to those pins had moved by up
# to 100 ps from one top layout to the next.

# The left data come from the launch registers at the east side of the
# top's west region, across the channel and up to 40 um along the tile
# (90 + 40 + 30 ps), and took up to 181 ps at 0b2e555.
set left_data [get_ports {left_slice* left_column* left_group* left_strip}]
set_input_delay {*}$outside -max 230 $left_data
set_input_delay {*}$outside -min 0 $left_data

# The step, valid and last bits took up to 353 ps at 0b2e555, when their
# launch registers stood by their common fan-in, up to 200 um from the
# northern tile. They now stand beside each tile's pins.
set left_control [get_ports {left_step left_valid left_last}]
set_input_delay {*}$outside -max 400 $left_control
set_input_delay {*}$outside -min 0 $left_control

# Configuration and scan enable come from top registers on nets that span
# the tile column, about 200 um (90 + 200 + 30 ps), and took up to 341 ps,
# and up to 395 ps to the southern tile once the partitions had been laid
# out with the budgets of 165d5fe (make check-budgets at commit 28256f6).
# The reset copy for the partitions took up to 424 ps.
set config_inputs [get_ports {config_valid config_set config_scale* config_shift* scan_en}]
set_input_delay {*}$outside -max 410 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_input_delay {*}$outside -max 440 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# The right chain hops about 100 um along the channel below the previous
# tile on the top's buffers. The time in takes in the previous tile's path
# from its last unit to its pin, which took up to 422 ps at 0b2e555, and
# the time out took up to 389 ps.
set_input_delay {*}$outside -max 470 [get_ports right_in*]
set_input_delay {*}$outside -min 0 [get_ports right_in*]
set_output_delay {*}$outside -max 430 [get_ports right_out*]
set_output_delay {*}$outside -min 0 [get_ports right_out*]

# stall comes from one writer register along the writer's west edge, about
# 190 um to the farthest tile, and took up to 534 ps outside.
set_input_delay {*}$outside -max 550 [get_ports stall]
set_input_delay {*}$outside -min 0 [get_ports stall]

# Words go into the writer's input registers across a channel of at most
# 10 um. The writer's input paths, with their hold buffers, took up to
# 476 ps outside the tile.
set word_outputs [get_ports {word_valid word_data* word_column* word_group* word_strip word_last}]
set_output_delay {*}$outside -max 490 $word_outputs
set_output_delay {*}$outside -min 0 $word_outputs

# The scan segment before this one ends on a lockup latch that opens at the
# falling edge, so scan_in counts from half the period (latch 50, buffer 30,
# channel 10 and clock 30 ps). scan_out crosses the channel to the next
# segment (10 + 50 + 30 ps).
set_input_delay {*}$outside -max [expr {$half_period + 120}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 90 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
