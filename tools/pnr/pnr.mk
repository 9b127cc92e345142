# the layout flow runs on laypnr, which takes openroad's command line
OPENROAD_EXE ?= $(shell command -v laypnr)

# laypnr's tree builder spends skew on setup unless bounded, which would take
# port registers out of sign-off's window around the mean arrival
export CTS_ARGS = -max_skew 25

# repair settings that the design keeps from the clock tree on
export REPAIR_SETTINGS_TCL = $(abspath tools/pnr/repair_settings.tcl)

# repair after detailed routing on extracted parasitics
export POST_DETAIL_ROUTE_TCL = $(abspath tools/pnr/post_route.tcl)
