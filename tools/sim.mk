ifndef SYNTH_PROJECT_DIR
include $(dir $(lastword $(MAKEFILE_LIST)))synth.mk
endif
ifndef FLOW_PROJECT_DIR
include $(SYNTH_PROJECT_DIR)/flow/flow.mk
endif

SIM_DEF ?= $(PLACED_DEF)
SIM_NETLIST ?= $(SYNTH_DIR)/jialing_hdr.v
SIM_WORK ?= $(GRADE_DFT_DIR)
SIM_TIMEOUT ?= 900

# SIMULATOR AND NETLIST WRITER
# A netlist runs from X with the cell models and without specify blocks.
SIM_COMMAND = poppy sim -nospecify --timescale 1ns/10ps --threads 4 --build-threads 4 --seed 1 -f {files} --top {top}
SIM_WRITER = $(PNR_EXE) -exit -no_init -threads 4 {script}

SCAN_SHIFT = python3 $(SYNTH_PROJECT_DIR)/scripts/scan_shift.py $(addprefix --lef ,$(FLOW_LEFS)) \
             --writer '$(SIM_WRITER)' --simulator '$(SIM_COMMAND)' --timeout $(SIM_TIMEOUT)
FOUR_STATE = python3 $(SYNTH_PROJECT_DIR)/scripts/four_state.py $(addprefix --lef ,$(FLOW_LEFS)) \
             --simulator '$(SIM_COMMAND)' --num-directions $(NUM_DIRECTIONS) --timeout $(SIM_TIMEOUT)
VT_SHARE = python3 $(SYNTH_PROJECT_DIR)/scripts/vt_share.py

.PHONY: scan_shift four_state vt_share test_scan_shift test_four_state test_vt_share

# CHECKS
scan_shift:
	$(SCAN_SHIFT) --def $(SIM_DEF) --work $(SIM_WORK)/scan_shift

four_state:
	$(FOUR_STATE) --netlist $(SIM_NETLIST) --work $(SIM_WORK)/four_state

vt_share:
	$(VT_SHARE) $(SIM_DEF)

# DELIBERATE FAULTS
# Each check must fail on a scratch copy of the real design with one fault in
# it, and on an input that it cannot read.
test_scan_shift:
	mkdir -p $(SIM_WORK)/test_scan_shift
	! $(SCAN_SHIFT) --def $(SIM_DEF) --work $(SIM_WORK)/test_scan_shift --fault cut \
	    > $(SIM_WORK)/test_scan_shift/cut.log
	grep -E "^ +2 .* FAIL, ends after" $(SIM_WORK)/test_scan_shift/cut.log
	! $(SCAN_SHIFT) --def $(SIM_DEF) --work $(SIM_WORK)/test_scan_shift --fault edge \
	    > $(SIM_WORK)/test_scan_shift/edge.log
	grep -E "^ +5 .* FAIL, [0-9]+ wrong" $(SIM_WORK)/test_scan_shift/edge.log
	test $$(grep -cE "^ +[0-9]+ .* PASS$$" $(SIM_WORK)/test_scan_shift/edge.log) -eq 7
	! $(SCAN_SHIFT) --def $(SIM_WORK)/test_scan_shift/missing.def --work $(SIM_WORK)/test_scan_shift \
	    > $(SIM_WORK)/test_scan_shift/missing.log
	grep "FAIL, .*no such DEF" $(SIM_WORK)/test_scan_shift/missing.log
	# A simulator that never ends, on the netlist that the first case wrote,
	# so that the time-out does not hang on how fast this machine simulates.
	! $(SCAN_SHIFT) --netlist $(SIM_WORK)/test_scan_shift/netlist.v --work $(SIM_WORK)/test_scan_shift \
	    --simulator 'sleep 600' --timeout 2 > $(SIM_WORK)/test_scan_shift/timeout.log
	grep "simulation timed out after 2 s" $(SIM_WORK)/test_scan_shift/timeout.log

test_four_state:
	mkdir -p $(SIM_WORK)/test_four_state
	! $(FOUR_STATE) --netlist $(SIM_NETLIST) --work $(SIM_WORK)/test_four_state --fault irq \
	    > $(SIM_WORK)/test_four_state/irq.log
	grep "^unknown irq " $(SIM_WORK)/test_four_state/irq.log
	! $(FOUR_STATE) --netlist $(SIM_NETLIST) --work $(SIM_WORK)/test_four_state --fault pix_out_valid \
	    > $(SIM_WORK)/test_four_state/pix_out_valid.log
	grep "^unknown pix_out_valid " $(SIM_WORK)/test_four_state/pix_out_valid.log

test_vt_share:
	mkdir -p $(SIM_WORK)/test_vt_share
	! $(VT_SHARE) $(SIM_DEF) --fault $(SIM_WORK)/test_vt_share/over.def > $(SIM_WORK)/test_vt_share/over.log
	grep -E "^vt share: FAIL, [0-9]+ SLVT cells" $(SIM_WORK)/test_vt_share/over.log
	awk '/^COMPONENTS/ { open = 1 } open && /^ *- / { sub(/- /, "garbage - "); open = 0 } { print }' \
	    $(SIM_DEF) > $(SIM_WORK)/test_vt_share/unreadable.def
	! $(VT_SHARE) $(SIM_WORK)/test_vt_share/unreadable.def > $(SIM_WORK)/test_vt_share/unreadable.log
	grep "cannot read component" $(SIM_WORK)/test_vt_share/unreadable.log
