FLOW_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
FLOW_PROJECT_DIR := $(abspath $(dir $(FLOW_MAKEFILE))/..)
include $(FLOW_PROJECT_DIR)/tools/pnr.mk
include $(FLOW_PROJECT_DIR)/flow/grade.mk

# Each speed grade has its work folder and the stock flow's variant folder
# (flow/grade.mk); its own settings, if any, stand in flow/VARIANT/config.mk.
FLOW_WORK ?= $(GRADE_FLOW_WORK)
FLOW_VARIANT = $(GRADE_FLOW_VARIANT)
FLOW_NETLIST ?= $(GRADE_SYNTH_DIR)/jialing_hdr.v
FLOW_SDC ?= $(GRADE_SYNTH_DIR)/jialing_hdr.sdc
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/jialing_hdr/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/jialing_hdr/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/jialing_hdr/$(FLOW_VARIANT)
FLOW_SRC = $(FLOW_WORK)/src
PLACED_DEF = $(FLOW_RESULTS)/3_place.def
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
# Placement, the tree and global routing take 4 threads, the number their
# trials ran with, so that a run repeats them; detailed routing takes 8.
FLOW_THREADS = 4
FLOW_ROUTE_THREADS = 8

FLOW_VIEWS = $(FLOW_PROJECT_DIR)/build/views
FLOW_VIEW_LEFS = $(FLOW_VIEWS)/fakeram7_2048x39.lef $(FLOW_VIEWS)/fakeram7_256x32.lef
FLOW_VIEW_LIBS = $(FLOW_VIEWS)/fakeram7_2048x39.lib $(FLOW_VIEWS)/fakeram7_256x32.lib
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(FLOW_VIEW_LEFS)

# The platform sets its own list, so ours goes on the command line. DFFHQx4
# has no scan twin, and repair keeps to LVT and SLVT.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# The synthesized netlist is copied in as the stock flow's synthesis result,
# and -o keeps make from running synthesis again.
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_PROJECT_DIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
	SDC_FILE=$(FLOW_SDC) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(PNR_FLOW_VARS) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place image check_floorplan test_check_floorplan cts grt route final route_image

floorplan: flow_sources $(FLOW_WORK)/floorplan.inputs
	$(FLOW_ORFS) floorplan

place: flow_sources floorplan $(FLOW_WORK)/place.inputs $(FLOW_WORK)/place_report.inputs
	$(FLOW_ORFS) place
	$(MAKE) -f $(FLOW_MAKEFILE) image

image: $(FLOW_WORK)/layout.png

# LATER STAGES
# These start from the placed database as it stands and never run placement
# again, so a placement that is out of date must be remade with make place.
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
FINAL_DEF = $(FLOW_RESULTS)/6_final.def

cts: flow_sources $(FLOW_WORK)/cts.inputs
	$(FLOW_ORFS) cts

# Global routing with its repairs alone, to judge a change before detailed
# routing.
grt: flow_sources cts $(FLOW_WORK)/route.inputs
	$(FLOW_ORFS) $(FLOW_RESULTS)/5_1_grt.odb

route: flow_sources cts $(FLOW_WORK)/route.inputs
	$(FLOW_ORFS) SKIP_DETAILED_ROUTE=1 $(FLOW_RESULTS)/5_2_route.odb
	$(MAKE) -f $(FLOW_MAKEFILE) $(FLOW_WORK)/detail_route.done
	$(FLOW_ORFS) route

# DETAILED ROUTE
# OpenROAD's detailed router first routes the nets of the SRAM pins through
# the pin vias of the routing views, the pins with room for a bar along the
# edge get the bar via in their place, and then the router routes every
# other net around them. The stock stage is told to skip detailed routing and leaves
# 5_2_route.odb as global routing left it, so this stage starts from
# 5_1_grt.odb, and its result goes back into the flow's database for fill and
# the final stage.
$(FLOW_WORK)/detail_route.done: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_SRC)/flow/route_export.tcl \
		$(FLOW_SRC)/flow/sram_pin_route.tcl $(FLOW_SRC)/flow/detail_route.tcl \
		$(FLOW_SRC)/flow/pin_keep_out.tcl $(FLOW_PROJECT_DIR)/scripts/sram_pin_bars.py
	$(FLOW_ORFS) RUN_SCRIPT=$(FLOW_SRC)/flow/route_export.tcl RUN_LOG_NAME_STEM=5_2_route_export run
	ROUTE_LEFS="$(FLOW_LEFS)" ROUTE_THREADS=$(FLOW_ROUTE_THREADS) ROUTE_ITERATIONS=20 \
	ROUTE_DEF_IN=$(FLOW_RESULTS)/5_2_global.def ROUTE_DEF_OUT=$(FLOW_RESULTS)/5_2_sram.def \
	ROUTE_DRC=$(FLOW_REPORTS)/5_route_drc.rpt \
	    openroad -no_init -no_splash -exit $(FLOW_SRC)/flow/sram_pin_route.tcl \
	    > $(FLOW_LOGS)/5_2_route_sram.log 2>&1
	python3 $(FLOW_PROJECT_DIR)/scripts/sram_pin_bars.py --def $(FLOW_RESULTS)/5_2_sram.def \
	    $(addprefix --lef ,$(FLOW_VIEW_LEFS)) --out $(FLOW_RESULTS)/5_2_sram.def \
	    >> $(FLOW_LOGS)/5_2_route_sram.log 2>&1
	$(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) RUN_SCRIPT=$(FLOW_SRC)/flow/detail_route.tcl \
	    RUN_LOG_NAME_STEM=5_2_route run
	touch $@

final: flow_sources route $(FLOW_WORK)/final.inputs
	$(MAKE) -f $(FLOW_MAKEFILE) $(FLOW_RESULTS)/6_1_fill.odb
	$(FLOW_ORFS) finish
	$(MAKE) -f $(FLOW_MAKEFILE) route_image

route_image: $(FLOW_WORK)/route.png

# ECO
# flow/eco.tcl mends the last hold misses on the routed database by swapping
# cells for twins of the same outline, and writes the database that the
# final stage reads in place of the stock fill step's copy.
# Its parasitics are OpenROAD's extraction of the routed DEF, as the
# sign-off extracts the final layout.
ECO_SPEF = $(FLOW_RESULTS)/5_route_rcx.spef

$(ECO_SPEF): $(FLOW_RESULTS)/5_route.odb $(FLOW_SRC)/flow/eco_export.tcl $(FLOW_SRC)/flow/eco_extract.tcl
	$(FLOW_ORFS) RUN_SCRIPT=$(FLOW_SRC)/flow/eco_export.tcl RUN_LOG_NAME_STEM=6_1_eco_export run
	ECO_LEFS="$(FLOW_LEFS)" ECO_DEF=$(FLOW_RESULTS)/5_route.def ECO_SPEF=$@ \
	ECO_RCX_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules \
	    openroad -no_init -no_splash -threads $(FLOW_ROUTE_THREADS) -exit $(FLOW_SRC)/flow/eco_extract.tcl \
	    > $(FLOW_LOGS)/6_1_eco_extract.log 2>&1

$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_route.odb $(ECO_SPEF) $(FLOW_WORK)/final.inputs
	ECO_SPEF=$(ECO_SPEF) $(FLOW_ORFS) RUN_SCRIPT=$(FLOW_SRC)/flow/eco.tcl RUN_LOG_NAME_STEM=6_1_eco run

check_floorplan: $(FLOW_VIEW_LEFS)
	python3 $(FLOW_PROJECT_DIR)/scripts/check_floorplan.py \
	    --def $(PLACED_DEF) \
	    --config $(FLOW_PROJECT_DIR)/flow/config.mk \
	    --outline $(FLOW_WORK)/outline.mk \
	    --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	    $(addprefix --lef ,$(FLOW_LEFS))

# The bad case has a line-buffer macro turned the wrong way, a pin on the
# south edge, its SRAM pins off the tracks and the pixel input's port
# register 260 um from the west edge, and the check must fail on all four. A
# register of every other bus station stands at its place, and one of them
# must pass.
FLOW_BAD_CASE = $(FLOW_PROJECT_DIR)/tests/cases/check_floorplan

test_check_floorplan: $(FLOW_VIEW_LEFS)
	mkdir -p $(FLOW_WORK)
	! python3 $(FLOW_PROJECT_DIR)/scripts/check_floorplan.py \
	    --def $(FLOW_BAD_CASE)/placed.def \
	    --config $(FLOW_PROJECT_DIR)/flow/config.mk \
	    --outline $(FLOW_BAD_CASE)/outline.mk \
	    --netlist $(FLOW_BAD_CASE)/netlist.v \
	    $(addprefix --lef ,$(FLOW_LEFS)) > $(FLOW_WORK)/check_floorplan_case.log
	grep -F -x -f $(FLOW_WORK)/check_floorplan_case.log $(FLOW_BAD_CASE)/expected.txt \
	    | cmp - $(FLOW_BAD_CASE)/expected.txt

# SYNTHESIS RESULT
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	cp $< $@

# SRAM VIEWS
# A view is replaced only when its content changes (see STAGE INPUTS). The
# response banks stand upright and keep the kit's obstruction.
SRAM_VIEW_ARGS_fakeram7_256x32 = --upright

$(FLOW_VIEWS)/%.lef: $(FLOW_PLATFORM)/lef/%.lef $(FLOW_PROJECT_DIR)/scripts/sram_view.py
	mkdir -p $(@D)
	python3 $(FLOW_PROJECT_DIR)/scripts/sram_view.py --lef $< --out $@.new $(SRAM_VIEW_ARGS_$*)
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Timing views with the data inputs' slew limit written out (flow/config.mk).
$(FLOW_VIEWS)/%.lib: $(FLOW_PLATFORM)/lib/NLDM/%.lib $(FLOW_PROJECT_DIR)/scripts/sram_lib.py
	mkdir -p $(@D)
	python3 $(FLOW_PROJECT_DIR)/scripts/sram_lib.py --lib $< --out $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# OUTLINE
$(FLOW_WORK)/outline.mk: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_SRC)/scripts/floorplan.py $(FLOW_VIEW_LEFS)
	python3 $(FLOW_SRC)/scripts/floorplan.py --netlist $< \
	    $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(FLOW_LEFS))) \
	    --out $@.new | tee $(FLOW_WORK)/outline.log
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGE INPUTS
# A stage runs again when the content of a file that it reads changes, not
# its date, so that a new checkout of the same files starts nothing. The
# flow reads every script and setting of flow/ and the scripts below
# through a copy in $(FLOW_SRC), which is replaced only when the checkout's
# file differs, and the stock flow's hooks point there too (flow/config.mk).
# A changed hook removes the databases from its stage on, so that the stock
# flow starts again there. It follows the other hooks itself.
FLOW_SRC_FILES = $(patsubst $(FLOW_PROJECT_DIR)/%,$(FLOW_SRC)/%,$(wildcard $(addprefix $(FLOW_PROJECT_DIR)/, \
	flow/*.tcl flow/*.mk flow/*/*.mk tools/pnr.mk scripts/floorplan.py scripts/layout_image.tcl)))

.PHONY: FORCE flow_sources
FORCE:

$(FLOW_SRC)/%: $(FLOW_PROJECT_DIR)/% FORCE
	@mkdir -p $(@D)
	@if ! cmp -s $< $@; then cp $< $@; echo "changed: $*"; fi

flow_sources: $(FLOW_SRC_FILES)

# The grade's own settings, read by flow/config.mk after the common ones.
FLOW_VARIANT_CONFIG = $(patsubst $(FLOW_PROJECT_DIR)/%,$(FLOW_SRC)/%, \
	$(wildcard $(FLOW_PROJECT_DIR)/flow/$(FLOW_VARIANT)/config.mk))

$(FLOW_WORK)/floorplan.inputs: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc \
		$(FLOW_WORK)/outline.mk $(FLOW_SRC)/flow/config.mk $(FLOW_VARIANT_CONFIG) $(FLOW_VIEW_LEFS) $(FLOW_VIEW_LIBS) \
		$(FLOW_SRC)/flow/dont_use.tcl $(FLOW_SRC)/flow/pin_order.tcl $(FLOW_SRC)/flow/scan_swap.tcl \
		$(FLOW_SRC)/flow/floorplan.tcl $(FLOW_SRC)/flow/bus_stations.tcl $(FLOW_SRC)/flow/tapcell.tcl \
		$(FLOW_SRC)/flow/pdn.tcl $(FLOW_SRC)/flow/pdn_pin_edges.tcl \
		$(FLOW_SRC)/flow/flow.mk $(FLOW_SRC)/tools/pnr.mk
	rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	touch $@

$(FLOW_WORK)/place.inputs: $(FLOW_WORK)/floorplan.inputs $(FLOW_SRC)/flow/scan_stitch.tcl
	rm -f $(FLOW_RESULTS)/3_*
	touch $@

$(FLOW_WORK)/place_report.inputs: $(FLOW_WORK)/place.inputs $(FLOW_SRC)/flow/place.tcl
	rm -f $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_place.*
	touch $@

$(FLOW_WORK)/cts.inputs: $(PLACED_ODB) $(FLOW_SRC)/flow/config.mk $(FLOW_VARIANT_CONFIG) \
		$(FLOW_SRC)/flow/flow.mk $(FLOW_SRC)/tools/pnr.mk \
		$(FLOW_SRC)/flow/cts.tcl $(FLOW_SRC)/flow/cts_repair.tcl \
		$(FLOW_SRC)/flow/stage_report.tcl
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	touch $@

$(FLOW_WORK)/route.inputs: $(FLOW_WORK)/cts.inputs $(FLOW_SRC)/flow/grt_hold.tcl $(FLOW_SRC)/flow/route.tcl
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	touch $@

$(FLOW_WORK)/final.inputs: $(FLOW_WORK)/route.inputs $(FLOW_SRC)/flow/final.tcl \
		$(FLOW_SRC)/flow/eco.tcl $(FLOW_SRC)/flow/hold_fix.tcl
	rm -f $(FLOW_RESULTS)/6_*
	touch $@

# PICTURES
FLOW_IMAGE = LAYOUT_LEFS='$(FLOW_LEFS)' QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -threads $(FLOW_THREADS) $(FLOW_SRC)/scripts/layout_image.tcl

$(FLOW_WORK)/layout.png: $(PLACED_DEF) $(FLOW_VIEW_LEFS) $(FLOW_SRC)/scripts/layout_image.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ $(FLOW_IMAGE)

$(FLOW_WORK)/route.png: $(FINAL_DEF) $(FLOW_VIEW_LEFS) $(FLOW_SRC)/scripts/layout_image.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_WIDTH=1200 $(FLOW_IMAGE)
