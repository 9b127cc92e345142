LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../common.mk

export DESIGN_NAME = cvb_writer

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# floorplan, full height of the top's die, with the outline fixed at RTL
# freeze from the utilization target
export PARTITION_DIE_WIDTH = 241.65
export PARTITION_DIE_HEIGHT = 209.79
export PARTITION_UTILIZATION = 52

# The writer's cells grew by 42% from the scan netlist (2,462 um2) to the
# routed layout (3,494 um2), most of it hold buffers at the SRAM inputs and
# repair of the gather, which left it at 54% against the target of 52%.
export REPAIR_ALLOWANCE = 42

# The large clock buffers draw the most current, and at the common strap
# pitch some stood up to 7.5 um along the rails from a strap, which gave
# 0.58% of IR drop. Two thirds of that pitch brings them within 5.7 um. M6
# takes the same pitch: sign-off feeds the writer at its M6 pins, and with
# M6 at the common pitch the drop was 0.58% again.
export M5_STRAP_PITCH = 3.6
export M6_STRAP_PITCH = 3.6

# The read gather and the crossbar crowd the channel of the south row's
# third pair, where global routing overflowed by 5,840 tracks at the
# common density. A lower target spreads them, and the overflow halves.
export PLACE_DENSITY_LB_ADDON = 0.1

# cost SRAMs
export BANK_SRAM = fakeram_256x128
export BANK_CHANNEL_SHARE = 60
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export BANK_BACK_GAP = 0.288
export SRAM_STRAP_PITCH = 2.4
export SRAM_CLOCK_BUFFER_CELL = BUFx12f_ASAP7_75t_R

# the kit has no layout of the cost SRAM, which sign-off takes as a black box
export GDS_ALLOW_EMPTY = fakeram_256x128
