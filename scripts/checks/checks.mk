CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
ifeq ($(origin sim_run),undefined)
include $(CHECKS_ROOT)/tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECKS_FLOW ?= $(CHECKS_ROOT)/build/flow
CHECKS_SCRIPTS := $(CHECKS_ROOT)/scripts/checks
CHECKS_CASES := $(CHECKS_ROOT)/scripts/checks_cases
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECKS_PYTHON ?= python3

# the project's memory models, and its clock gate model last so that it stands in for the kit's
CHECKS_MODELS = $(sort $(wildcard $(CHECKS_ROOT)/rtl/macros/*.sv)) $(CHECKS_ROOT)/tests/models/ICGx1_ASAP7_75t_R.sv
CHECKS_RTL = $(CHECKS_ROOT)/rtl/vmu_pkg.sv $(filter-out %/vmu_pkg.sv,$(sort $(wildcard $(CHECKS_ROOT)/rtl/*.sv)))

.PHONY: checks checks-bad check-slvt-vmu_bank check-slvt-vmu_top check-slvt-bad

checks: check-slvt-vmu_bank check-slvt-vmu_top
checks-bad: check-slvt-bad

# share of SLVT cells per level, on the synthesized netlist until a final one is given
CHECKS_SLVT_NETLIST_vmu_bank ?= $(CHECKS_ROOT)/build/synth/vmu_bank/synth.v
CHECKS_SLVT_NETLIST_vmu_top ?= $(CHECKS_ROOT)/build/synth/vmu_top/synth.v

check-slvt-vmu_bank: $(CHECKS_SLVT_NETLIST_vmu_bank)
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/slvt_share.py --level vmu_bank --netlist $<

check-slvt-vmu_top: $(CHECKS_SLVT_NETLIST_vmu_top)
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/slvt_share.py --level vmu_top --block vmu_bank --netlist $<

check-slvt-bad:
	mkdir -p $(CHECKS_BUILD)
	! $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/slvt_share.py --level slvt_bad --name slvt_bad \
	  --netlist $(CHECKS_CASES)/slvt_bad.v > $(CHECKS_BUILD)/slvt_bad.log
	cat $(CHECKS_BUILD)/slvt_bad.log
	grep -q "^CHECK slvt_bad FAIL 37.5% SLVT (3 of 8 cells" $(CHECKS_BUILD)/slvt_bad.log
	grep -q "tap, fill and decap cells: 2" $(CHECKS_BUILD)/slvt_bad.log
	@echo "the SLVT check failed the bad netlist, as it should"
