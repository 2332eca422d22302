# Views, tables and reports made from a finished layout. They are kept out
# of flow.mk, whose content is an input of every stage of the flow.

# HAND-OFF VIEWS
# Every view comes from the final database of the run in FLOW_WORK and from
# the sign-off run on that layout in HANDOFF_SIGNOFF. The parasitics are the
# sign-off's own extraction, one file a corner, which its timing judged.
# Every session loads one corner alone. The timing models are written from
# the constraints without the input driver, so that no port driver enters
# their arcs.
HANDOFF_DIR ?= $(GRADE_HANDOFF_DIR)
HANDOFF_SIGNOFF ?= $(GRADE_SIGNOFF_DIR)/$(GRADE_NAME)
HANDOFF_THREADS = 4
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_NAME = $(HANDOFF_DIR)/jialing_hdr
HANDOFF_VIEWS = $(addprefix $(HANDOFF_NAME),.gds .lef .v \
	$(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) \
	$(HANDOFF_MODES:%=_%.sdc) $(HANDOFF_MODES:%=_%_resolved.sdc))
HANDOFF_CASE = $(FLOW_PROJECT_DIR)/tests/cases/check_handoff

# The stock flow's run target is given folders of the hand-off's own, so
# that nothing is written into the run that the views come from.
# The sign-off names its inputs from the project's root.
comma := ,
empty :=
space := $(empty) $(empty)
comma_list = $(subst $(space),$(comma),$(strip $(patsubst $(FLOW_PROJECT_DIR)/%,%,$(1))))

HANDOFF_RUN = HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR) \
	$(FLOW_ORFS) NUM_CORES=$(HANDOFF_THREADS) RESULTS_DIR=$(HANDOFF_DIR)/results \
	LOG_DIR=$(HANDOFF_DIR)/logs REPORTS_DIR=$(HANDOFF_DIR)/reports OBJECTS_DIR=$(HANDOFF_DIR)/objects \
	RUN_SCRIPT=$(FLOW_PROJECT_DIR)/flow/handoff.tcl

.PHONY: handoff test_check_handoff

handoff: $(HANDOFF_VIEWS) $(FLOW_PROJECT_DIR)/scripts/check_handoff.py test_check_handoff
	python3 $(FLOW_PROJECT_DIR)/scripts/check_handoff.py --def $(FINAL_DEF) \
	    --lef $(HANDOFF_NAME).lef --netlist $(HANDOFF_NAME).v \
	    $(foreach corner,$(HANDOFF_CORNERS),--lib $(HANDOFF_NAME)_$(corner).lib) \
	    --gds $(HANDOFF_NAME).gds \
	    --sdc $(HANDOFF_NAME)_func.sdc=$(call comma_list,$(GRADE_FUNC_SDC)) \
	    --sdc $(HANDOFF_NAME)_shift.sdc=$(call comma_list,$(GRADE_SHIFT_SDC)) \
	    --signoff-report $(HANDOFF_SIGNOFF)/report.json \
	    --config $(FLOW_PROJECT_DIR)/$(GRADE_CONFIG) > $(HANDOFF_DIR)/check_handoff.log; \
	status=$$?; cat $(HANDOFF_DIR)/check_handoff.log; exit $$status

# The made-up case must fail exactly as expected.txt says: its LEF lacks a
# pin, has one moved off its DEF place and is smaller than the die, its
# obstructions and supply pins are wrong, its models lack arcs and clocks
# and put the fast corner last, and its GDS and constraints are not the files
# that the sign-off run read, and its joined shift constraints leave out the
# period file, whose hash differs from the report's.
test_check_handoff: $(FLOW_PROJECT_DIR)/scripts/check_handoff.py
	mkdir -p $(HANDOFF_DIR)
	! python3 $(FLOW_PROJECT_DIR)/scripts/check_handoff.py --def $(HANDOFF_CASE)/final.def \
	    --lef $(HANDOFF_CASE)/block.lef --netlist $(HANDOFF_CASE)/block.v \
	    $(foreach corner,$(HANDOFF_CORNERS),--lib $(HANDOFF_CASE)/block_$(corner).lib) \
	    --gds $(HANDOFF_CASE)/block.gds --sdc $(HANDOFF_CASE)/block_func.sdc \
	    --sdc $(HANDOFF_CASE)/block_shift.sdc=$(call comma_list,$(HANDOFF_CASE)/block_periods.sdc $(HANDOFF_CASE)/block_shift_part.sdc) \
	    --signoff-report $(HANDOFF_CASE)/report.json \
	    --config $(HANDOFF_CASE)/signoff.toml > $(HANDOFF_DIR)/check_handoff_case.log
	grep '^FAIL' $(HANDOFF_DIR)/check_handoff_case.log | diff - $(HANDOFF_CASE)/expected.txt

$(HANDOFF_NAME).gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Each mode's constraints as one file: the grade's period file, then the mode's.
$(HANDOFF_NAME)_func.sdc: $(GRADE_FUNC_SDC)
$(HANDOFF_NAME)_shift.sdc: $(GRADE_SHIFT_SDC)
$(HANDOFF_MODES:%=$(HANDOFF_NAME)_%.sdc):
	mkdir -p $(@D)
	cat $^ > $@

# ASAP7 has one set of extraction rules, so the sign-off's files of the three
# corners hold the same parasitics; each is handed over under its corner.
$(HANDOFF_NAME)_slow.spef: $(HANDOFF_SIGNOFF)/parasitics/SS.spef
$(HANDOFF_NAME)_typ.spef: $(HANDOFF_SIGNOFF)/parasitics/TT.spef
$(HANDOFF_NAME)_fast.spef: $(HANDOFF_SIGNOFF)/parasitics/FF.spef
$(HANDOFF_CORNERS:%=$(HANDOFF_NAME)_%.spef):
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/driverless.sdc: $(HANDOFF_NAME)_func.sdc
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -n set_driving_cell $@

$(HANDOFF_NAME).lef $(HANDOFF_NAME).v $(HANDOFF_NAME)_func_resolved.sdc &: \
		$(FLOW_RESULTS)/6_final.odb $(HANDOFF_NAME)_slow.spef \
		$(HANDOFF_NAME)_func.sdc $(FLOW_PROJECT_DIR)/flow/handoff.tcl
	HANDOFF_VIEW=views HANDOFF_SDC=$(HANDOFF_NAME)_func.sdc \
	HANDOFF_SPEF=$(HANDOFF_NAME)_slow.spef $(HANDOFF_RUN) CORNERS=slow RUN_LOG_NAME_STEM=views run

$(HANDOFF_NAME)_shift_resolved.sdc: $(FLOW_RESULTS)/6_final.odb $(HANDOFF_NAME)_slow.spef \
		$(HANDOFF_NAME)_shift.sdc $(FLOW_PROJECT_DIR)/flow/handoff.tcl
	HANDOFF_VIEW=shift HANDOFF_SDC=$(HANDOFF_NAME)_shift.sdc \
	HANDOFF_SPEF=$(HANDOFF_NAME)_slow.spef $(HANDOFF_RUN) CORNERS=slow RUN_LOG_NAME_STEM=shift run

$(HANDOFF_NAME)_%.lib: $(FLOW_RESULTS)/6_final.odb $(HANDOFF_NAME)_%.spef \
		$(HANDOFF_DIR)/driverless.sdc $(FLOW_PROJECT_DIR)/flow/handoff.tcl
	HANDOFF_VIEW=$* HANDOFF_SDC=$(HANDOFF_DIR)/driverless.sdc HANDOFF_SPEF=$(HANDOFF_NAME)_$*.spef \
	    $(HANDOFF_RUN) CORNERS=$* RUN_LOG_NAME_STEM=$* run
	grep -q -- 'read_liberty -corner $* ' $(HANDOFF_DIR)/logs/$*.log
	! grep 'read_liberty -corner' $(HANDOFF_DIR)/logs/$*.log | grep -v -- '-corner $* '

# PIN TABLE
# The integration notes' table of pins, from the pin order and the final DEF
# of the run in FLOW_WORK, which PIN_TABLE_RUN names in the table's heading.
PIN_TABLE_RUN ?= $(notdir $(FLOW_WORK))

.PHONY: pin_table

pin_table: $(FINAL_DEF) $(FLOW_PROJECT_DIR)/scripts/pin_table.py $(FLOW_PROJECT_DIR)/flow/pin_order.tcl
	cd $(FLOW_PROJECT_DIR) && python3 scripts/pin_table.py --pin-order flow/pin_order.tcl \
	    --def $(FINAL_DEF) --run $(PIN_TABLE_RUN) --update doc/integration.rst

# BUS SLACK
# Routed slack of every bus segment in the bus plan, from the final database
# and parasitics. The stock flow's run target gives the script the flow's
# corners and libraries.
BUS_SLACK_THREADS = 4
BUS_SLACK_REPORTS = $(FLOW_REPORTS)
BUS_SLACK_ODB = $(FLOW_RESULTS)/6_final.odb
BUS_SLACK_SPEF = $(FLOW_RESULTS)/6_final.spef
BUS_SLACK_SDC = $(FLOW_RESULTS)/6_final.sdc

.PHONY: bus_slack

bus_slack: $(BUS_SLACK_ODB) $(BUS_SLACK_SPEF) $(BUS_SLACK_SDC) $(FLOW_PROJECT_DIR)/scripts/bus_slack.tcl
	mkdir -p $(BUS_SLACK_REPORTS)
	BUS_SLACK_ODB=$(BUS_SLACK_ODB) BUS_SLACK_SPEF=$(BUS_SLACK_SPEF) BUS_SLACK_SDC=$(BUS_SLACK_SDC) \
	BUS_SLACK_REPORT=$(BUS_SLACK_REPORTS)/bus_slack.rpt BUS_SLACK_TABLE=$(BUS_SLACK_REPORTS)/bus_slack.rst \
	BUS_SLACK_THREADS=$(BUS_SLACK_THREADS) \
	$(FLOW_ORFS) NUM_CORES=$(BUS_SLACK_THREADS) RUN_LOG_NAME_STEM=bus_slack \
	    RUN_SCRIPT=$(FLOW_PROJECT_DIR)/scripts/bus_slack.tcl run

# SETUP PATHS BY CLASS
# Every setup endpoint within PATH_CLASSES_LIMIT ps at the slow corner, sorted
# into the classes of scripts/path_classes.py, for one stage's database.
PATH_CLASSES_STAGE ?= 3_place
PATH_CLASSES_PARASITICS ?= placement
PATH_CLASSES_LIMIT ?= 50
PATH_CLASSES_THREADS = 4
PATH_CLASSES_OUT = $(FLOW_REPORTS)/path_classes_$(PATH_CLASSES_STAGE)

.PHONY: path_classes

path_classes: $(FLOW_RESULTS)/$(PATH_CLASSES_STAGE).odb $(FLOW_PROJECT_DIR)/scripts/path_classes.tcl \
		$(FLOW_PROJECT_DIR)/scripts/path_classes.py
	mkdir -p $(dir $(PATH_CLASSES_OUT))
	PATH_CLASSES_ODB=$(PATH_CLASSES_STAGE).odb PATH_CLASSES_PARASITICS=$(PATH_CLASSES_PARASITICS) \
	PATH_CLASSES_LIMIT=$(PATH_CLASSES_LIMIT) PATH_CLASSES_PATHS=$(PATH_CLASSES_OUT).paths \
	$(FLOW_ORFS) NUM_CORES=$(PATH_CLASSES_THREADS) RUN_LOG_NAME_STEM=path_classes_$(PATH_CLASSES_STAGE) \
	    RUN_SCRIPT=$(FLOW_PROJECT_DIR)/scripts/path_classes.tcl run > $(PATH_CLASSES_OUT).log 2>&1 \
	    || { tail -5 $(PATH_CLASSES_OUT).log; exit 1; }
	python3 $(FLOW_PROJECT_DIR)/scripts/path_classes.py $(PATH_CLASSES_OUT).paths --limit $(PATH_CLASSES_LIMIT) \
	    --title "$(GRADE_NAME) $(PATH_CLASSES_STAGE), slow corner, endpoints within $(PATH_CLASSES_LIMIT) ps" \
	    --table $(PATH_CLASSES_OUT).txt --paths-out $(PATH_CLASSES_OUT).worst

# CLOCK TREE OCV
# Latency, levels, skew, port skew and the setup margin that the derates
# take on the unshared part of the tree, for one stage's database. The
# script reads the slow, typical and fast corners.
CLOCK_OCV_STAGE ?= 4_cts
CLOCK_OCV_PATHS ?= 500
CLOCK_OCV_THREADS = 4
CLOCK_OCV_REPORT = $(FLOW_REPORTS)/clock_ocv_$(CLOCK_OCV_STAGE).rpt

.PHONY: clock_ocv

clock_ocv: $(FLOW_RESULTS)/$(CLOCK_OCV_STAGE).odb $(FLOW_PROJECT_DIR)/scripts/clock_ocv.tcl
	mkdir -p $(FLOW_REPORTS)
	CLOCK_OCV_ODB=$(CLOCK_OCV_STAGE).odb CLOCK_OCV_PATHS=$(CLOCK_OCV_PATHS) CLOCK_OCV_REPORT=$(CLOCK_OCV_REPORT) \
	$(FLOW_ORFS) NUM_CORES=$(CLOCK_OCV_THREADS) CORNERS='slow typ fast' \
	    RUN_LOG_NAME_STEM=clock_ocv_$(CLOCK_OCV_STAGE) RUN_SCRIPT=$(FLOW_PROJECT_DIR)/scripts/clock_ocv.tcl run

# HOLD ESTIMATE
# Hold at the fast corner on the global-route stage's estimate against the
# routed layout with the ECO's extraction, endpoint by endpoint and net by
# net (scripts/hold_estimate.tcl). The reports go to HOLD_ESTIMATE_DIR.
HOLD_ESTIMATE_DIR = $(FLOW_REPORTS)/hold_estimate
HOLD_ESTIMATE_THREADS = 4
HOLD_ESTIMATE_RUN = HOLD_EST_THREADS=$(HOLD_ESTIMATE_THREADS) HOLD_EST_DIR=$(HOLD_ESTIMATE_DIR) \
	$(FLOW_ORFS) NUM_CORES=$(HOLD_ESTIMATE_THREADS) RUN_SCRIPT=$(FLOW_PROJECT_DIR)/scripts/hold_estimate.tcl

.PHONY: hold_estimate

hold_estimate: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_route.odb $(ECO_SPEF) \
		$(FLOW_PROJECT_DIR)/scripts/hold_estimate.tcl
	HOLD_EST_ODB=$(FLOW_RESULTS)/5_1_grt.odb HOLD_EST_SDC=$(FLOW_RESULTS)/5_1_grt.sdc HOLD_EST_LABEL=estimate \
	    $(HOLD_ESTIMATE_RUN) RUN_LOG_NAME_STEM=hold_estimate_estimate run
	HOLD_EST_ODB=$(FLOW_RESULTS)/5_route.odb HOLD_EST_SDC=$(FLOW_RESULTS)/5_route.sdc \
	HOLD_EST_SPEF=$(ECO_SPEF) HOLD_EST_LABEL=routed HOLD_EST_REFERENCE=estimate \
	    $(HOLD_ESTIMATE_RUN) RUN_LOG_NAME_STEM=hold_estimate_routed run
	head -30 $(HOLD_ESTIMATE_DIR)/routed.rst

# PORT TIMING
# Worst setup at SS and hold at FF of each interface on the final layout
# (scripts/port_timing.tcl), in four sessions of one corner each: functional
# constraints at SS and at FF, shift constraints at SS, and the functional
# constraints without the input driver at FF, as the timing models are
# written. It reads the hand-off's constraints, logs and the sign-off's
# SPEF, so make handoff runs first. Each session's lines that begin 'port'
# give an interface, a side (max: setup, min: hold), the slack in ps and
# the path.
PORT_TIMING_DIR = $(FLOW_REPORTS)/port_timing
PORT_TIMING_SESSION = PORT_LEFS='$(FLOW_LEFS)' PORT_DEF=$(FINAL_DEF) \
	openroad -threads 2 -exit -no_init -no_splash $(FLOW_PROJECT_DIR)/scripts/port_timing.tcl

.PHONY: port_timing

port_timing: $(FINAL_DEF) $(HANDOFF_NAME)_func.sdc $(HANDOFF_NAME)_shift.sdc $(HANDOFF_DIR)/driverless.sdc \
		$(FLOW_PROJECT_DIR)/scripts/port_timing.tcl
	mkdir -p $(PORT_TIMING_DIR)
	PORT_CORNER=slow PORT_SDC=$(HANDOFF_NAME)_func.sdc PORT_HANDOFF_LOG=$(HANDOFF_DIR)/logs/slow.log \
	PORT_SPEF=$(HANDOFF_SIGNOFF)/parasitics/SS.spef $(PORT_TIMING_SESSION) > $(PORT_TIMING_DIR)/func_slow.log 2>&1
	PORT_CORNER=fast PORT_SDC=$(HANDOFF_NAME)_func.sdc PORT_HANDOFF_LOG=$(HANDOFF_DIR)/logs/fast.log \
	PORT_SPEF=$(HANDOFF_SIGNOFF)/parasitics/FF.spef $(PORT_TIMING_SESSION) > $(PORT_TIMING_DIR)/func_fast.log 2>&1
	PORT_CORNER=slow PORT_SDC=$(HANDOFF_NAME)_shift.sdc PORT_HANDOFF_LOG=$(HANDOFF_DIR)/logs/slow.log \
	PORT_SPEF=$(HANDOFF_SIGNOFF)/parasitics/SS.spef $(PORT_TIMING_SESSION) > $(PORT_TIMING_DIR)/shift_slow.log 2>&1
	PORT_CORNER=fast PORT_SDC=$(HANDOFF_DIR)/driverless.sdc PORT_HANDOFF_LOG=$(HANDOFF_DIR)/logs/fast.log \
	PORT_SPEF=$(HANDOFF_SIGNOFF)/parasitics/FF.spef $(PORT_TIMING_SESSION) > $(PORT_TIMING_DIR)/driverless_fast.log 2>&1
	for session in func_slow func_fast; do echo "$$session"; \
	  grep '^port \(pix\|meta\|axi\|scan_in \|scan_out \|rst_n\|ctrl_rst_n\|all\)' $(PORT_TIMING_DIR)/$$session.log \
	  || exit 1; done

# SLEW AT THE SRAM PINS
# Slew at SS at every SRAM input pin of the final layout against each macro
# view's default limit, on the sign-off's SPEF (scripts/macro_pin_slew.tcl).
# A report, not a check: the sign-off's electrical check judges the slew.
# Needs make handoff first, for its session log.
MACRO_SLEW_TABLE = $(FLOW_REPORTS)/macro_pin_slew.tsv

.PHONY: macro_pin_slew

macro_pin_slew: $(FINAL_DEF) $(HANDOFF_NAME)_func.sdc $(FLOW_PROJECT_DIR)/scripts/macro_pin_slew.tcl
	MACRO_SLEW_SDC=$(HANDOFF_NAME)_func.sdc MACRO_SLEW_HANDOFF_LOG=$(HANDOFF_DIR)/logs/slow.log \
	MACRO_SLEW_LEFS='$(FLOW_LEFS)' MACRO_SLEW_DEF=$(FINAL_DEF) MACRO_SLEW_TABLE=$(MACRO_SLEW_TABLE) \
	MACRO_SLEW_SPEF=$(HANDOFF_SIGNOFF)/parasitics/SS.spef \
	    openroad -threads 2 -exit -no_init -no_splash $(FLOW_PROJECT_DIR)/scripts/macro_pin_slew.tcl \
	    > $(FLOW_REPORTS)/macro_pin_slew.log 2>&1; \
	status=$$?; grep '^macro ' $(FLOW_REPORTS)/macro_pin_slew.log; \
	if [ $$status -ne 0 ]; then tail -5 $(FLOW_REPORTS)/macro_pin_slew.log; exit $$status; fi
