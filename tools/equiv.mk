ifndef SYNTH_PROJECT_DIR
include $(dir $(lastword $(MAKEFILE_LIST)))synth.mk
endif

NETLIST ?= $(SYNTH_DIR)/jialing_hdr.v
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_WALL ?= 3600
EQUIV_JOB = $(SYNTH_PROJECT_DIR)/tools/equiv_job.yaml
EQUIV_STRIP = $$n = s/(module\s+jialing_hdr\s*\([^;]*?)\s*,\s*scan_out\b/$$1/; \
              $$m = s/\boutput(\s*\[7:0\]\s*)scan_out\s*;/wire$$1scan_out;/; \
              die "scan_out not found in the netlist\n" unless $$n == 1 && $$m == 1

# CHECKER
# A run that overstays its own wall budget by two minutes is ended, and fails.
EQUIV_CHECKER ?= eqcheck
EQUIV_GUARD ?= $$(( $(EQUIV_WALL) + 120 ))
EQUIV_PROVED = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
               sys.exit(report["verdict"] != "EQUIVALENT" or report["exit_code"] != 0)'

.PHONY: equiv equiv_placed test_equiv_placed

# The checker refuses a path through a symbolic link and inputs in its own working
# folder, so it runs in the resolved build folder with its inputs one level down.
equiv: $(NETLIST) $(SYNTH_DIR)/jialing_hdr.v
	$(eval EQUIV_REAL := $(realpath $(dir $(EQUIV_DIR)))/$(notdir $(EQUIV_DIR)))
	rm -rf $(EQUIV_REAL)
	mkdir -p $(EQUIV_REAL)/in
# Reference from the RTL, without the scan outputs that the chains rewire
	cd $(SYNTH_PROJECT_DIR) && gatesyn ref --top jialing_hdr $(addprefix --lib ,$(SYNTH_LIBS)) \
	    -G NUM_DIRECTIONS=$(NUM_DIRECTIONS) --hierarchical --remove-port scan_out \
	    --findings $(EQUIV_REAL)/in/ref.found -o $(EQUIV_REAL)/in/ref.v $(SYNTH_RTL) \
	    > $(EQUIV_REAL)/ref.log 2>&1 || { cat $(EQUIV_REAL)/ref.log; exit 1; }
	! grep -E "^(z|undriven|full_case|parallel_case|latch|stop) " $(EQUIV_REAL)/in/ref.found
# Netlist copy without the scan outputs
	perl -0pe '$(EQUIV_STRIP)' $(NETLIST) > $(EQUIV_REAL)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_REAL)/in/stages
# Where the RTL itself gives x (a read past the end of a vector, a select with no arm
# taken), the netlist may hold any value there.
	libs=$$(printf "'%s', " $(SYNTH_LIBS)); \
	x=$$(grep -q "^x " $(EQUIV_REAL)/in/ref.found && echo dont_care || echo free); \
	sed -e "s|@LIBS@|$${libs%, }|" -e "s|@GOLDEN_X@|$$x|" -e "s|@THREADS@|$(SYNTH_THREADS)|" \
	    -e "s|@WALL@|$(EQUIV_WALL)|" $(EQUIV_JOB) > $(EQUIV_REAL)/job.yaml
# Only a proof passes: exit 0, the verdict line and the report all have to say so.
	cd $(EQUIV_REAL) && /usr/bin/time -o time.txt -f "%e s wall, %M kB" \
	    timeout -k 10 $(EQUIV_GUARD) taskset -c $(SYNTH_CPUS) $(EQUIV_CHECKER) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -h "Verdict\|Found difference for" eqcheck.out; echo "equivalence: exit $$status, $$(tail -1 time.txt)"; \
	    if [ $$status -eq 124 ]; then echo "equivalence: timed out after $(EQUIV_GUARD) s"; fi; \
	    if [ $$status -eq 0 ] && grep -q "Verdict: EQUIVALENT (exit 0)" eqcheck.out && $(EQUIV_PROVED) report.json; \
	    then echo "equivalence: PASS"; else echo "equivalence: FAIL"; exit 1; fi

# PLACED NETLIST
# The tap cells carry no logic and are left out of the netlist. Under no_guess
# the checker then drops nothing, and refuses any other cell without a function.
EQUIV_PLACED_DB ?= $(PLACED_ODB)
EQUIV_PLACED_WORK ?= $(GRADE_FLOW_WORK)/equiv_placed
EQUIV_PLACED_WALL ?= 600
EQUIV_TAP_CELLS = TAPCELL_ASAP7_75t_L

# FOLDER/placed.v from DATABASE
define equiv_write_placed
	rm -f $(1)/placed.v
	mkdir -p $(1)
	test -f "$(2)" || { echo "equivalence: FAIL, no placed database $(2)"; exit 1; }
	printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $(2) '$(EQUIV_TAP_CELLS)' $(1)/placed.v > $(1)/write.tcl
	$(subst {script},$(1)/write.tcl,$(SIM_WRITER)) > $(1)/write.log 2>&1 || { tail -5 $(1)/write.log; exit 1; }
	test -s $(1)/placed.v || { echo "equivalence: FAIL, no netlist written from $(2)"; exit 1; }
endef

equiv_placed:
	$(call equiv_write_placed,$(EQUIV_PLACED_WORK),$(EQUIV_PLACED_DB))
	$(MAKE) --no-print-directory equiv NETLIST=$(EQUIV_PLACED_WORK)/placed.v \
	    EQUIV_DIR=$(EQUIV_PLACED_WORK)/equiv EQUIV_WALL=$(EQUIV_PLACED_WALL)

# DELIBERATE FAULTS
# The first AND2 of the merge unit turned into an OR2 must be found unequal.
# The time-out case runs a checker that never ends, so that it does not
# depend on how fast this machine checks.
EQUIV_GATE_SWAP = $$done ||= s/^ AND2x2(_ASAP7_75t_S?L\s+)(\\u_merge\.\S+)/ OR2x2$$1$$2/ && print STDERR "AND2 to OR2: $$2\n"; \
                  END { die "no AND2 gate in the merge unit\n" unless $$done }
EQUIV_FAULT_WORK = $(EQUIV_PLACED_WORK)/test

test_equiv_placed:
	$(call equiv_write_placed,$(EQUIV_FAULT_WORK),$(EQUIV_PLACED_DB))
	perl -pe '$(EQUIV_GATE_SWAP)' $(EQUIV_FAULT_WORK)/placed.v > $(EQUIV_FAULT_WORK)/gate.v
	! $(MAKE) --no-print-directory equiv NETLIST=$(EQUIV_FAULT_WORK)/gate.v \
	    EQUIV_DIR=$(EQUIV_FAULT_WORK)/gate EQUIV_WALL=$(EQUIV_PLACED_WALL) > $(EQUIV_FAULT_WORK)/gate.log 2>&1
	grep -F "] Verdict: NOT-EQUIVALENT (exit 1)" $(EQUIV_FAULT_WORK)/gate.log
	grep -F "] Found difference for" $(EQUIV_FAULT_WORK)/gate.log
	grep -x "equivalence: FAIL" $(EQUIV_FAULT_WORK)/gate.log
	! $(MAKE) --no-print-directory equiv_placed EQUIV_PLACED_DB=$(EQUIV_FAULT_WORK)/missing.odb \
	    EQUIV_PLACED_WORK=$(EQUIV_FAULT_WORK)/missing > $(EQUIV_FAULT_WORK)/missing.log 2>&1
	grep -x "equivalence: FAIL, no placed database $(EQUIV_FAULT_WORK)/missing.odb" $(EQUIV_FAULT_WORK)/missing.log
	! $(MAKE) --no-print-directory equiv NETLIST=$(EQUIV_FAULT_WORK)/placed.v \
	    EQUIV_DIR=$(EQUIV_FAULT_WORK)/hang 'EQUIV_CHECKER=sh -c "sleep 600"' EQUIV_GUARD=2 \
	    > $(EQUIV_FAULT_WORK)/hang.log 2>&1
	grep -x "equivalence: timed out after 2 s" $(EQUIV_FAULT_WORK)/hang.log
	grep -x "equivalence: FAIL" $(EQUIV_FAULT_WORK)/hang.log
