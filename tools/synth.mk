SYNTH_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(SYNTH_PROJECT_DIR)/flow/grade.mk

# A size given on the command line builds beside the main netlist.
NUM_DIRECTIONS ?= 7
SYNTH_DIR ?= $(if $(filter command line,$(origin NUM_DIRECTIONS)),$(SYNTH_PROJECT_DIR)/build/synth_$(NUM_DIRECTIONS)$(GRADE_SUFFIX),$(GRADE_SYNTH_DIR))
SYNTH_THREADS ?= 4
SYNTH_CPUS ?= 0-3

SYNTH_RTL := $(addprefix $(SYNTH_PROJECT_DIR)/,$(shell python3 -c \
              'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SYNTH_PROJECT_DIR)/design.json))
# The grade's period file, then the functional constraints, as one file.
SYNTH_SDC_FILES = $(GRADE_FUNC_SDC)
SYNTH_SDC = $(SYNTH_DIR)/jialing_hdr.sdc
SYNTH_SCRIPT = $(SYNTH_PROJECT_DIR)/tools/synth.tcl
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_CELL_LIBS = $(foreach vt,LVT SLVT,\
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_DRIVER_LIBS = $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
SYNTH_MACRO_LIBS = $(SYNTH_LIB_DIR)/fakeram7_2048x39.lib $(SYNTH_LIB_DIR)/fakeram7_256x32.lib
SYNTH_LIBS = $(SYNTH_CELL_LIBS) $(SYNTH_DRIVER_LIBS) $(SYNTH_MACRO_LIBS)

.PHONY: synth synth_force

synth: $(SYNTH_DIR)/jialing_hdr.v $(SYNTH_DIR)/jialing_hdr.sdc $(SYNTH_DIR)/cell_report.txt

# INPUT DIGEST
# Rewritten only when the content of an input changes, so that a touched file
# alone starts no new synthesis.
$(SYNTH_DIR)/inputs.sha256: synth_force
	@mkdir -p $(@D)
	@cd $(SYNTH_PROJECT_DIR) && sha256sum $(SYNTH_RTL) $(SYNTH_SDC_FILES) $(SYNTH_SCRIPT) $(SYNTH_LIBS) > $@.new
	@sed -i 's|$(SYNTH_PROJECT_DIR)/||' $@.new
	@echo "NUM_DIRECTIONS=$(NUM_DIRECTIONS)" >> $@.new
	@gatesyn --version >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# NETLIST
$(SYNTH_DIR)/jialing_hdr.v: $(SYNTH_DIR)/inputs.sha256 $(SYNTH_SDC)
	rm -rf $(SYNTH_DIR)/stages
	cd $(SYNTH_PROJECT_DIR) && SYNTH_OUT=$(SYNTH_DIR) NUM_DIRECTIONS=$(NUM_DIRECTIONS) \
	    SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=$(SYNTH_SDC) SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" \
	    SYNTH_DRIVER_LIBS="$(SYNTH_DRIVER_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	    SYNTH_RTL="$(SYNTH_RTL)" \
	    taskset -c $(SYNTH_CPUS) gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042" $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/jialing_hdr.sdc: $(SYNTH_DIR)/inputs.sha256
	cat $(SYNTH_SDC_FILES) > $@.tmp
	mv $@.tmp $@

# CELLS AND AREA BY UNIT
$(SYNTH_DIR)/cell_report.txt: $(SYNTH_DIR)/jialing_hdr.v $(SYNTH_PROJECT_DIR)/scripts/cell_report.py
	python3 $(SYNTH_PROJECT_DIR)/scripts/cell_report.py $< $(addprefix --lib ,$(SYNTH_LIBS)) > $@.tmp
	mv $@.tmp $@
	cat $@
