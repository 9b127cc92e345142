set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The cost SRAMs have only a typical view, so they get a 10% derate instead
# of the 5% of the other cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half_period [expr {[get_property [get_clocks clk] period] / 2}]

# Every budget below is the time spent outside the writer, counted from the
# mean clock arrival. Each is the larger of two figures: the floorplan's
# estimate (a register and its port buffer 90 ps, a port buffer and setup
# 50 ps, buffered wire about 1 ps/um, and 30 ps for the clock paths that the
# top and the writer do not share), and the time outside that the flat
# timing of the routed design measured after the top's tree, plus 10 ps and
# rounded up to 10 ps (make check-budgets at commit 689c4c5).

# Tile words come from the tiles' east-edge registers across a channel of
# at most 10 um, and took up to 334 ps outside with the tiles' clock trees.
set word_inputs [get_ports {word*_valid word*_data* word*_column* word*_group* word*_strip word*_last}]
set_input_delay {*}$outside -max 350 $word_inputs
set_input_delay {*}$outside -min 0 $word_inputs

# Configuration and scan enable come from top registers on nets that span
# the tile column, about 200 um (90 + 200 + 30 ps). The reset copy for the
# partitions took up to 468 ps.
set config_inputs [get_ports {config_valid config_set config_width* config_offset* scan_en}]
set_input_delay {*}$outside -max 320 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_input_delay {*}$outside -max 480 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# stall goes to every tile and to the top's edge register at the east side
# of its west region, about 250 um away, and took up to 464 ps outside.
set_output_delay {*}$outside -max 480 [get_ports stall]
set_output_delay {*}$outside -min 0 [get_ports stall]

# The cost stream passes the top's port buffers on the east edge before the
# top's own budget of 420 ps, and took up to 572 ps outside. cost_ready
# keeps the estimate of 490 ps.
set cost_outputs [get_ports {cost_valid cost_data* cost_first cost_last cost_width* cost_offset*}]
set_output_delay {*}$outside -max 590 $cost_outputs
set_output_delay {*}$outside -min 0 $cost_outputs
set_input_delay {*}$outside -max 490 [get_ports cost_ready]
set_input_delay {*}$outside -min 0 [get_ports cost_ready]

# The scan segment of tile 3 ends on a lockup latch that opens at the
# falling edge, so scan_in counts from half the period (latch 50, buffer 30,
# channel 10 and clock 30 ps). scan_out runs about 50 um to the top's south
# ports, whose budget is 150 ps (150 + 30 + 50 + 30 ps).
set_input_delay {*}$outside -max [expr {$half_period + 120}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 260 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
