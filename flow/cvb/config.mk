LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../common.mk

export DESIGN_NAME = cvb

# Partition views come from their own folder. A view that is missing is left
# out, so the floorplan can start before the partitions' timing exists.
PARTITION_VIEWS ?= $(LEVEL_DIR)/../../build/flow/abstract
partition_views = $(wildcard $(foreach level,cvb_tile cvb_writer,$(PARTITION_VIEWS)/$(level)/$(level)$(1)))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(call partition_views,.lef)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(call partition_views,_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(call partition_views,_fast.lib)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(call partition_views,_typical.lib)

# floorplan
export TOP_MARGIN = 0.54
export SRAM_CHANNEL = 18
export SRAM_STACK_GAP = 0.288
export LAUNCH_STRIP = 14
export WRITER_CHANNEL = 3
export EAST_STRIP = 14
export TILE_CHANNEL_MIN = 2
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export MAX_ROUTING_LAYER = M7

# partitions and line SRAMs
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 1.08 0.54
export TAPCELL_TCL = $(FLOW_SCRIPTS)/top_tapcell.tcl
export ROW_MIN_WIDTH = 2

# grid
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export M7_STRAP_PITCH = 5.4
export MESH_WIDTH = 1.6
export MESH_PITCH = 5.4
export V6_CUT_PITCH = 0.078
export V8_CUT_PITCH = 0.114
export SRAM_STRAP_PITCH = 2.4

# bumps
export BUMP_PITCH = 50
export BUMP_SIZE = 16

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_global_place.tcl
export LAUNCH_PIN_OFFSET = 1

# clock tree, with the line SRAMs hung on the register tree after it
export LINE_SRAM = fakeram7_64x256
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
export CLOCK_DELAY_STEP = 34
export SRAM_CLOCK_CELL = BUFx12f_ASAP7_75t_R
export SRAM_CLOCK_REACH = 40
export INSERTION_DIR ?= $(LEVEL_DIR)/../../build/flow/cvb/insertion

# Fill with filler cells alone, because decap cells placed after routing can
# break the spacing to the wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_report.tcl

# GDS merge, with the partitions' own routed GDS
PARTITION_RESULTS ?= $(LEVEL_DIR)/../../build/flow
export ADDITIONAL_GDS = $(foreach level,cvb_tile cvb_writer,$(PARTITION_RESULTS)/$(level)/results/asap7/$(level)/base/6_final.gds)
