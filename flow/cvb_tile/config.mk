LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../common.mk

export DESIGN_NAME = cvb_tile

# floorplan, with the outline fixed at RTL freeze from the utilization target
export PARTITION_DIE_WIDTH = 120.312
export PARTITION_DIE_HEIGHT = 46.71
export PARTITION_UTILIZATION = 58

# The tile's cells grew by 8.7% from the scan netlist (2,958 um2) to the
# routed layout (3,214 um2). The utilization target of 58% holds within two
# points for the placed and for the routed tile, so the allowance takes a
# part of that growth: at 5% the routed tile stood at 60.0%, and at 9% the
# placed tile at 55.2%.
export REPAIR_ALLOWANCE = 6
export PARTITION_ASPECT_RATIO = 2.6
