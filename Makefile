include flow/grade.mk

CONFIG = $(GRADE_CONFIG)
PYTHON ?= python3

include tools/tools.mk
include tools/synth.mk
include tools/equiv.mk
include flow/flow.mk
include flow/handoff.mk
include tools/sim.mk

.PHONY: cases check-cases model-test bench check_config early ci signoff clean

# MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# BENCH ON THE RTL
# The sign-off configuration names the derived SRAM views, so they are built first.
bench: $(FLOW_VIEW_LEFS)
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench$(GRADE_SUFFIX)

# CONFIGURATION
# The locked limits and the design items of the grade's configuration, which
# need no layout.
check_config: $(FLOW_VIEW_LEFS)
	signoff run $(CONFIG) --only lock,design --out build/signoff/config$(GRADE_SUFFIX)

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early$(GRADE_SUFFIX)

# CONTINUOUS INTEGRATION
ci:
	$(PYTHON) scripts/ci.py

# FULL SIGN-OFF
SIGNOFF_OUT = build/signoff/$(GRADE_NAME)
SIGNOFF_THREADS = 12

# Rebuilds the layout from the checkout, runs the sign-off command, then our
# own checks on the routed design, the hand-off views and the bus slack. The
# sign-off's verdict decides the exit status once the rest has run.
signoff: $(FLOW_VIEW_LEFS)
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) final
	mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run $(CONFIG) --record -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1; \
	echo $$? > $(SIGNOFF_OUT).status; cat $(SIGNOFF_OUT).log
	$(MAKE) scan_shift vt_share SIM_DEF=$(FINAL_DEF)
	$(MAKE) four_state check_floorplan
	$(MAKE) handoff bus_slack HANDOFF_SIGNOFF=$(SIGNOFF_OUT)
	exit $$(cat $(SIGNOFF_OUT).status)

clean:
	rm -rf $(GRADE_SYNTH_DIR) $(GRADE_FLOW_WORK) $(GRADE_SIGNOFF_DIR)/*$(GRADE_NAME)* \
	    $(GRADE_HANDOFF_DIR) $(GRADE_DFT_DIR)
