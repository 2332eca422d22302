FLOW_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(FLOW_PROJECT_DIR)/flow

export PLATFORM = asap7
export DESIGN_NAME = jialing_hdr
export DESIGN_NICKNAME = jialing_hdr

# SYNTHESIS
# RVT is read only for the input driver that the constraints name.
export SYNTH_NETLIST_FILES = $(FLOW_PROJECT_DIR)/build/synth/jialing_hdr.v
export SDC_FILE = $(FLOW_PROJECT_DIR)/build/synth/jialing_hdr.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# MACROS
FLOW_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
FLOW_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(FLOW_MACRO_LEFS)
export ADDITIONAL_LIBS = $(FLOW_MACRO_LIBS)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FLOW_MACRO_LIBS)

# FLOORPLAN
# scripts/floorplan.py derives the outline from the netlist's area.
-include $(WORK_HOME)/outline.mk
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pin_order.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# The stock place stage moves the pins again unless the floorplan's pin
# script is still known to it.
export KEEP_VARS = 1

# ROUTING LAYERS
# M8 and M9 carry only the power grid.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place.tcl
export SKIP_REPORT_METRICS = 1
