FLOW_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
# The hooks are read from the work folder's copies, which flow/flow.mk
# replaces only when their content changes.
FLOW_SCRIPTS := $(WORK_HOME)/src/flow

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
# The floorplan turns every SRAM on its side, so the router reads views with
# access at the pins (scripts/sram_view.py). Their timing views are the
# kit's with one change (scripts/sram_lib.py): each data input carries the
# view's default_max_transition, 227 ps, as its own limit, which the kit's
# views leave to the library default and the repairs do not take. Without
# it closing-6 left 67 line-buffer inputs over 227 ps (worst 479.8 ps) and
# closing-fast-1 125 (531.3 ps) on the sign-off's extraction, beyond the
# slew range of the views' own tables (runs/sram_pin_slew.rst).
FLOW_MACRO_LEFS = $(FLOW_PROJECT_DIR)/build/views/fakeram7_2048x39.lef \
                  $(FLOW_PROJECT_DIR)/build/views/fakeram7_256x32.lef
FLOW_MACRO_LIBS = $(FLOW_PROJECT_DIR)/build/views/fakeram7_2048x39.lib \
                  $(FLOW_PROJECT_DIR)/build/views/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(FLOW_MACRO_LEFS)
export ADDITIONAL_LIBS = $(FLOW_MACRO_LIBS)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FLOW_MACRO_LIBS)
# The typical libraries serve only the hand-off's typical timing model.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(FLOW_MACRO_LIBS)

# FLOORPLAN
# scripts/floorplan.py derives the outline from the netlist's area.
-include $(WORK_HOME)/outline.mk
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pin_order.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_pin_edges.tcl

# The stock place stage moves the pins again unless the floorplan's pin
# script is still known to it.
export KEEP_VARS = 1

# ROUTING LAYERS
# M8 and M9 carry only the power grid.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# At 0.60 the logic gathered in the middle of the band, and global routing
# overflowed its horizontal layers there by 300 tracks and more once the
# banks stood upright and the stations were fenced. At 0.45 it kept 50 to
# 64 in three placements (runs/overflow_closure.rst).
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The SRAM clock pins are taken off the clock before the tree and hung on it
# after. Port budgets count from the built tree, so timing is repaired only
# once the constraints are read again in the hook after it.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(SDC_FILE)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 -max_sink_slew 60

# REPAIR
# The SRAM inputs ask 50 ps of hold at every corner.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# The scan enable tree's long nets gained 10% of slew from global to detailed
# routes, so repair aims 15% under the limit.
export SLEW_MARGIN = 15

# ROUTING
# Detailed routing is a stage of flow.mk, which routes the nets of the SRAM
# pins first, through their pin vias. The global routes of the line buffers'
# nets read their hold up to 44 ps too well, so the stage's repair sees that
# much more margin there (flow/grt_hold.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_hold.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route.tcl

# Decap cells carry M1 shapes and come after the router, so the rows are
# filled with plain fillers.
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final.tcl

# SPEED GRADE
# A grade's own settings follow the common ones and may replace them; the
# flow's variant folder is the grade's name (flow/grade.mk).
-include $(FLOW_SCRIPTS)/$(FLOW_VARIANT)/config.mk
