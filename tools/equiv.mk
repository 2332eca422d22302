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

.PHONY: equiv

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
	cd $(EQUIV_REAL) && /usr/bin/time -o time.txt -f "%e s wall, %M kB" \
	    taskset -c $(SYNTH_CPUS) eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -h "Verdict\|Found difference for" eqcheck.out; echo "equivalence: exit $$status, $$(tail -1 time.txt)"; exit $$status
