# the layout flow runs on laypnr, which takes openroad's command line
OPENROAD_EXE ?= $(shell command -v laypnr)
