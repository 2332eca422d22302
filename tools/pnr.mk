# PLACE AND ROUTE TOOL
# laypnr runs the stock flow in place of openroad: it takes the same command
# line, Tcl commands and flow variables.
PNR_EXE ?= $(shell command -v laypnr)

PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE)
