# Read after the top's constraints of either mode, whenever the whole block
# is timed flat: the top's netlist with every partition's netlist inside it.
#
# The specification, "Timing budgets", gives the SRAMs, whose views are
# typical only, 10% early and late derates in place of the 5% of other cells.
# Each level's constraints name only its own SRAMs: the top's name the line
# SRAMs, and the cost SRAMs inside the writer are named only in the writer's
# constraints, which a flat run does not read. Every typical-only SRAM of
# every level is therefore derated here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
