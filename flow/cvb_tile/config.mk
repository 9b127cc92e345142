LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../common.mk

export DESIGN_NAME = cvb_tile

# floorplan
export PARTITION_UTILIZATION = 58
export PARTITION_ASPECT_RATIO = 2.6
