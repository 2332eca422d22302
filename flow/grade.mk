ifndef GRADE_MK
GRADE_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
GRADE_PROJECT_DIR := $(abspath $(dir $(GRADE_MK))/..)

# SPEED GRADES
# One RTL, floorplan and memory arrangement, laid out and signed off at two
# core clocks. GRADE selects one: base is the 1.1 GHz grade and the default,
# fast the 1.2 GHz grade (make signoff GRADE=fast). Each grade has its own
# sign-off configuration, design file, clock periods and build folders, so
# that both build side by side.
GRADE ?= base
GRADES = base fast
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is '$(GRADE)'; it must be one of: $(GRADES))
endif

GRADE_NAME_base = jialing_hdr
GRADE_NAME_fast = jialing_hdr_fast
GRADE_SUFFIX_base =
GRADE_SUFFIX_fast = _fast

# The level's name in the sign-off, and the suffix of its build folders.
GRADE_NAME = $(GRADE_NAME_$(GRADE))
GRADE_SUFFIX = $(GRADE_SUFFIX_$(GRADE))

GRADE_CONFIG = signoff/$(GRADE_NAME).toml
GRADE_DESIGN = $(GRADE_PROJECT_DIR)/design$(GRADE_SUFFIX).json

# The constraints are one set for both grades; the grade's file sets the
# core clock's period that they read, and goes first.
GRADE_PERIODS = $(GRADE_PROJECT_DIR)/constraints/$(GRADE_NAME)_periods.sdc
GRADE_FUNC_SDC = $(GRADE_PERIODS) $(GRADE_PROJECT_DIR)/constraints/jialing_hdr_func.sdc
GRADE_SHIFT_SDC = $(GRADE_PERIODS) $(GRADE_PROJECT_DIR)/constraints/jialing_hdr_shift.sdc

# The stock flow's variant folder of the grade's results.
GRADE_FLOW_VARIANT = $(GRADE)

GRADE_BUILD = $(GRADE_PROJECT_DIR)/build
GRADE_SYNTH_DIR = $(GRADE_BUILD)/synth$(GRADE_SUFFIX)
GRADE_FLOW_WORK = $(GRADE_BUILD)/flow$(GRADE_SUFFIX)
GRADE_SIGNOFF_DIR = $(GRADE_BUILD)/signoff
GRADE_HANDOFF_DIR = $(GRADE_BUILD)/handoff$(GRADE_SUFFIX)
GRADE_DFT_DIR = $(GRADE_BUILD)/dft$(GRADE_SUFFIX)
endif
