CONFIG = signoff/jialing_hdr.toml
PYTHON ?= python3

include tools/tools.mk
include tools/synth.mk
include tools/equiv.mk
include flow/flow.mk
include tools/sim.mk

.PHONY: cases check-cases model-test bench early ci signoff clean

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
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# CONTINUOUS INTEGRATION
ci:
	$(PYTHON) scripts/ci.py

# FULL SIGN-OFF
# Rebuilds the layout from the checkout, runs the sign-off command, then our
# own checks on the routed design, the hand-off views and the bus slack.
signoff: $(FLOW_VIEW_LEFS)
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) final
	signoff run $(CONFIG)
	$(MAKE) scan_shift vt_share SIM_DEF=$(FINAL_DEF)
	$(MAKE) four_state check_floorplan
	$(MAKE) handoff bus_slack

clean:
	rm -rf build/synth build/flow build/signoff
