LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../common.mk

export DESIGN_NAME = cvb_tile

# floorplan
export PARTITION_UTILIZATION = 58

# The tile's cells grew by 8.7% from the scan netlist (2,958 um2) to the
# routed layout (3,214 um2), which left it at 60% against the target of 58%.
export REPAIR_ALLOWANCE = 9
export PARTITION_ASPECT_RATIO = 2.6
