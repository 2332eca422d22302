CONGESTION_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
include $(dir $(CONGESTION_MAKEFILE))../flow/flow.mk

# GLOBAL-ROUTE CONGESTION
# Reads a work folder's database without writing to it: by default the
# clock-tree result, routed again as the route stage's first global route
# does, or with CONGESTION_ROUTE=0 a database that holds its global routes
# (5_1_grt.odb). The figures, tables and pictures go to CONGESTION_DIR.
CONGESTION_DIR ?= $(FLOW_PROJECT_DIR)/build/congestion
CONGESTION_DB ?= 4_cts.odb
CONGESTION_SDC ?= $(basename $(CONGESTION_DB)).sdc
CONGESTION_ROUTE ?= 1
CONGESTION_TRIAL_TCL ?=
CONGESTION_PREFIX ?= $(CONGESTION_DIR)/congestion
CONGESTION_THREADS = 2
CONGESTION_LAYERS ?=

.PHONY: congestion_report

congestion_report:
	mkdir -p $(CONGESTION_DIR)
	rm -f $(CONGESTION_DIR)/grid.txt $(CONGESTION_DIR)/nets.txt $(CONGESTION_DIR)/floorplan.txt
	CONGESTION_DB=$(CONGESTION_DB) CONGESTION_SDC=$(CONGESTION_SDC) \
	CONGESTION_ROUTE=$(CONGESTION_ROUTE) CONGESTION_DIR=$(CONGESTION_DIR) \
	CONGESTION_TRIAL_TCL=$(CONGESTION_TRIAL_TCL) \
	    $(FLOW_ORFS) NUM_CORES=$(CONGESTION_THREADS) RESULTS_DIR=$(FLOW_RESULTS) \
	    LOG_DIR=$(CONGESTION_DIR)/logs REPORTS_DIR=$(CONGESTION_DIR)/reports \
	    OBJECTS_DIR=$(CONGESTION_DIR)/objects \
	    RUN_SCRIPT=$(FLOW_PROJECT_DIR)/scripts/congestion_report.tcl RUN_LOG_NAME_STEM=congestion run
	python3 $(FLOW_PROJECT_DIR)/scripts/congestion_render.py --dir $(CONGESTION_DIR) \
	    --log $(CONGESTION_DIR)/logs/congestion.log --prefix $(CONGESTION_PREFIX) \
	    $(if $(CONGESTION_LAYERS),--layers $(CONGESTION_LAYERS)) \
	    $(if $(filter 1,$(CONGESTION_ROUTE)),--route-report $(CONGESTION_DIR)/congestion.rpt)

# GRID DROP TRIAL
# Builds the grid of GRID_TRIAL_PDN again on a work folder's placement and
# prints the static drop of each rail, fed at the sign-off's bump points.
GRID_TRIAL_DIR ?= $(FLOW_PROJECT_DIR)/build/grid_trial
GRID_TRIAL_PDN ?= $(FLOW_PROJECT_DIR)/flow/pdn.tcl

.PHONY: grid_drop_trial

grid_drop_trial:
	mkdir -p $(GRID_TRIAL_DIR)
	python3 -c 'import sys, tomllib; \
	    power = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]; \
	    [open(f"{sys.argv[2]}/sources_{net}.txt", "w").write("".join( \
	        f"{x}, {y}, 10, {volts}\n" for _, x, y in power[net])) \
	     for net, volts in (("VDD", 0.63), ("VSS", 0.0))]' \
	    $(FLOW_PROJECT_DIR)/signoff/jialing_hdr.toml $(GRID_TRIAL_DIR)
	GRID_TRIAL_DIR=$(GRID_TRIAL_DIR) GRID_TRIAL_PDN=$(GRID_TRIAL_PDN) \
	    $(FLOW_ORFS) NUM_CORES=1 RESULTS_DIR=$(FLOW_RESULTS) \
	    LOG_DIR=$(GRID_TRIAL_DIR) REPORTS_DIR=$(GRID_TRIAL_DIR) OBJECTS_DIR=$(GRID_TRIAL_DIR) \
	    RUN_SCRIPT=$(FLOW_PROJECT_DIR)/scripts/grid_drop_trial.tcl RUN_LOG_NAME_STEM=grid_drop run
	grep -E '^Net|^Percentage drop' $(GRID_TRIAL_DIR)/grid_drop.log
