FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/scripts)

export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT
export SYNTH_NETLIST_FILES = $(SYNTH_HOME)/$(DESIGN_NAME)/$(DESIGN_NAME).v
export SDC_FILE = $(SYNTH_HOME)/$(DESIGN_NAME)/$(DESIGN_NAME).sdc

# slow corner for setup, fast for hold
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export PARTITION_MARGIN = 0.54
export REPAIR_ALLOWANCE = 5
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# taps and grid
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export M5_STRAP_PITCH = 5.4
export M6_STRAP_PITCH = 5.4

# placement and scan
export PLACE_DENSITY_LB_ADDON = 0.2
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R

# clock tree, then repair against the constraints read again after it
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
export PORT_SKEW_AIM = 30
export LOCKUP_LEAF_SHARE = 4
export PORT_CLOCK_DELAY_CELL = BUFx4f_ASAP7_75t_R
export CLOCK_RESIZE_CELLS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R \
	BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export CONSTRAINTS_SDC = $(abspath $(FLOW_SCRIPTS)/../../constraints)/$(DESIGN_NAME)_func.sdc
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Repair after routing keeps the same margins. The router's stage drops the
# flow's own margin variables, so they go under names of their own.
export ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# final report
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl
