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
CHECKS_MODELS = $(sort $(wildcard $(CHECKS_ROOT)/rtl/macros/*.sv)) $(sort $(wildcard $(CHECKS_ROOT)/tests/models/*.sv))
CHECKS_RTL = $(CHECKS_ROOT)/rtl/vmu_pkg.sv $(filter-out %/vmu_pkg.sv,$(sort $(wildcard $(CHECKS_ROOT)/rtl/*.sv)))

.PHONY: checks checks-bad check-scan-vmu_bank check-scan-vmu_top check-scan-bad check-reset-x check-reset-x-bad \
  check-slvt-vmu_bank check-slvt-vmu_top check-slvt-bad

checks: check-slvt-vmu_bank check-slvt-vmu_top check-reset-x check-scan-vmu_bank check-scan-vmu_top \
  check-clock-layers-vmu_bank check-clock-layers-vmu_top check-floorplan-targets check-flat-timing check-clock-insertion \
  check-clock-slew-vmu_bank check-clock-slew-vmu_top check-hold-gap
checks-bad: check-slvt-bad check-reset-x-bad check-scan-bad \
  check-clock-layers-bad check-floorplan-targets-bad check-flat-timing-bad check-clock-insertion-bad check-clock-slew-bad \
  check-hold-gap-bad

# routed results of each level, the top's from its ECO stage
checks_results = $(CHECKS_FLOW)/$(1)/results/asap7/$(1)/$(2)
CHECKS_BANK_RESULTS = $(call checks_results,vmu_bank,base)
CHECKS_TOP_RESULTS = $(call checks_results,vmu_top,eco)

# scan shift through every chain of a level, on the netlist of its routed DEF
CHECKS_LEF = $(CHECKS_PLATFORM)/lef
CHECKS_CELL_LEFS = $(CHECKS_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECKS_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECKS_LEFS_vmu_bank = $(CHECKS_CELL_LEFS) \
  $(addprefix $(CHECKS_LEF)/,fakeram_256x128.lef fakeram7_64x28.lef fakeregfile_32x46.lef)
CHECKS_LEFS_vmu_top = $(CHECKS_CELL_LEFS) $(addprefix $(CHECKS_LEF)/,fakeregfile_128x64.lef fakeregfile_64x64.lef) \
  $(CHECKS_FLOW)/vmu_bank/abstract/vmu_bank.lef
CHECKS_SCAN_DEF_vmu_bank ?= $(CHECKS_BANK_RESULTS)/6_final.def
CHECKS_SCAN_DEF_vmu_top ?= $(CHECKS_TOP_RESULTS)/6_final.def
# the chains' lengths, clocks and end cells as the tree stage stitched them last
checks_stitch_log = $(CHECKS_FLOW)/$(1)/logs/asap7/$(1)/base/4_1_cts.log

# the top's chains 4 to 11 run through the banks, so the bank's netlist and report come along
CHECKS_SCAN_NETLISTS_vmu_bank = $(CHECKS_BUILD)/scan_vmu_bank/netlist.v
CHECKS_SCAN_NETLISTS_vmu_top = $(CHECKS_BUILD)/scan_vmu_top/netlist.v $(CHECKS_BUILD)/scan_vmu_bank/netlist.v
CHECKS_SCAN_BLOCKS_vmu_top = --block-report vmu_bank=$(call checks_stitch_log,vmu_bank)

define checks_scan
$(CHECKS_BUILD)/scan_$(1)/netlist.v: $(CHECKS_SCAN_DEF_$(1))
	mkdir -p $$(@D)
	CHECK_LEFS="$(CHECKS_LEFS_$(1))" CHECK_DEF=$$< CHECK_NETLIST=$$@ \
	  openroad -no_init -exit $(CHECKS_SCRIPTS)/netlist_from_def.tcl > $$(@D)/netlist.log 2>&1 \
	  || { tail -20 $$(@D)/netlist.log; rm -f $$@; echo "CHECK scan_shift_$(1) FAIL no netlist from $$<"; exit 1; }

check-scan-$(1): $(CHECKS_SCAN_NETLISTS_$(1))
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/scan_shift.py prepare --name scan_shift_$(1) --level $(1) \
	  --netlist $(CHECKS_SCAN_NETLISTS_$(1)) --report $(call checks_stitch_log,$(1)) $(CHECKS_SCAN_BLOCKS_$(1)) \
	  --cell-models $(CHECKS_PLATFORM)/verilog/stdcell --models $(CHECKS_MODELS) --out $(CHECKS_BUILD)/scan_$(1)
	$$(call sim_run,files.f,scan_shift_tb,$(CHECKS_BUILD)/scan_$(1),netlist)
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/scan_shift.py judge --name scan_shift_$(1) --out $(CHECKS_BUILD)/scan_$(1)
endef
$(eval $(call checks_scan,vmu_bank))
$(eval $(call checks_scan,vmu_top))

# a small netlist with one good chain and three broken ones, and a stray flop, must fail
check-scan-bad:
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/scan_shift.py prepare --name scan_shift_bad --level scan_bad \
	  --netlist $(CHECKS_CASES)/scan_bad.v --report $(CHECKS_CASES)/scan_bad_stitch.log \
	  --cell-models $(CHECKS_PLATFORM)/verilog/stdcell --models $(CHECKS_MODELS) --out $(CHECKS_BUILD)/scan_bad
	$(call sim_run,files.f,scan_shift_tb,$(CHECKS_BUILD)/scan_bad,netlist)
	! $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/scan_shift.py judge --name scan_shift_bad --out $(CHECKS_BUILD)/scan_bad \
	  > $(CHECKS_BUILD)/scan_bad/check.log
	cat $(CHECKS_BUILD)/scan_bad/check.log
	grep -q "^CHECK scan_shift_bad FAIL 1 of 4" $(CHECKS_BUILD)/scan_bad/check.log
	grep -q "chain 0: .* after exactly 3 shifts" $(CHECKS_BUILD)/scan_bad/check.log
	grep -q "FAIL chain 1: .* seen after 2 shifts" $(CHECKS_BUILD)/scan_bad/check.log
	grep -q "FAIL chain 2: .* seen inverted after 4 shifts" $(CHECKS_BUILD)/scan_bad/check.log
	grep -q "FAIL chain 3: .* seen never" $(CHECKS_BUILD)/scan_bad/check.log
	grep -q "FAIL 1 scan flops of scan_bad are on no reported chain" $(CHECKS_BUILD)/scan_bad/check.log
	@echo "the scan shift check failed the bad netlist on each broken chain and the stray flop, as it should"

# four-state reset run of the top RTL: no control output may be unknown once both resets have been released
checks_reset_files = printf '%s\n' $(1) $(CHECKS_ROOT)/tests/reset_x_tb.sv > $(2)/files.f

check-reset-x:
	rm -rf $(CHECKS_BUILD)/reset_x
	mkdir -p $(CHECKS_BUILD)/reset_x
	$(call checks_reset_files,$(CHECKS_RTL) $(CHECKS_MODELS),$(CHECKS_BUILD)/reset_x)
	$(call sim_run,files.f,reset_x_tb,$(CHECKS_BUILD)/reset_x)
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/reset_x.py --log $(CHECKS_BUILD)/reset_x/sim.log \
	  --status $(CHECKS_BUILD)/reset_x/status

# the same run on a copy of the RTL whose command queue leaves its room count out of reset
check-reset-x-bad:
	rm -rf $(CHECKS_BUILD)/reset_x_bad
	mkdir -p $(CHECKS_BUILD)/reset_x_bad/src
	cp -r $(CHECKS_ROOT)/rtl $(CHECKS_BUILD)/reset_x_bad/src/
	patch -s -p1 -d $(CHECKS_BUILD)/reset_x_bad/src < $(CHECKS_CASES)/reset_x_bad.patch
	$(call checks_reset_files,$(subst $(CHECKS_ROOT)/rtl/,$(CHECKS_BUILD)/reset_x_bad/src/rtl/,$(CHECKS_RTL)) \
	  $(CHECKS_MODELS),$(CHECKS_BUILD)/reset_x_bad)
	$(call sim_run,files.f,reset_x_tb,$(CHECKS_BUILD)/reset_x_bad)
	! $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/reset_x.py --name reset_x_bad --log $(CHECKS_BUILD)/reset_x_bad/sim.log \
	  --status $(CHECKS_BUILD)/reset_x_bad/status > $(CHECKS_BUILD)/reset_x_bad/check.log
	cat $(CHECKS_BUILD)/reset_x_bad/check.log
	grep -q "^CHECK reset_x_bad FAIL" $(CHECKS_BUILD)/reset_x_bad/check.log
	grep -q "RESET_X output cmd_ready unknown" $(CHECKS_BUILD)/reset_x_bad/check.log
	@echo "the reset check found cmd_ready unknown in the patched RTL, as it should"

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


# clock wire by layer above the leaf buffers, from each level's routed DEF: the hand-off's report
CHECKS_TRUNK_LAYERS_vmu_bank = M5 M6
CHECKS_TRUNK_LAYERS_vmu_top = M6 M7
CHECKS_CLOCK_PORTS_vmu_bank = clk
CHECKS_CLOCK_PORTS_vmu_top = clk pclk
CHECKS_ROUTED_DEF_vmu_bank ?= $(CHECKS_BANK_RESULTS)/6_final.def
CHECKS_ROUTED_DEF_vmu_top ?= $(CHECKS_TOP_RESULTS)/6_final.def

define checks_clock_layers
.PHONY: check-clock-layers-$(1)
check-clock-layers-$(1):
	mkdir -p $(CHECKS_BUILD)/$(1)
	test -f $(CHECKS_ROUTED_DEF_$(1)) || { echo "CHECK clock_layers_$(1) FAIL no $(CHECKS_ROUTED_DEF_$(1))"; exit 1; }
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/clock_layers.py --name clock_layers_$(1) --def $(CHECKS_ROUTED_DEF_$(1)) \
	  --clock-ports $(CHECKS_CLOCK_PORTS_$(1)) --trunk-layers $(CHECKS_TRUNK_LAYERS_$(1)) --block-clock vmu_bank:clk \
	  --limit 90 --report $(CHECKS_BUILD)/$(1)/clock_layers.rpt
endef
$(foreach level,vmu_bank vmu_top,$(eval $(call checks_clock_layers,$(level))))

# a small tree whose upper net runs mostly on M2 and M3 and whose clock also reaches a NAND gate
.PHONY: check-clock-layers-bad
check-clock-layers-bad:
	mkdir -p $(CHECKS_BUILD)/clock_layers_bad
	! $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/clock_layers.py --name clock_layers_bad --def $(CHECKS_CASES)/clock_layers_bad.def \
	  --clock-ports clk --trunk-layers M5 M6 --limit 90 --report $(CHECKS_BUILD)/clock_layers_bad/clock_layers.rpt \
	  > $(CHECKS_BUILD)/clock_layers_bad/check.log
	cat $(CHECKS_BUILD)/clock_layers_bad/check.log
	grep -q "^CHECK clock_layers_bad FAIL 31.0% of 58 um" $(CHECKS_BUILD)/clock_layers_bad/check.log
	grep -q "^FAIL 1 clock loads .* gate (NAND2xp5_ASAP7_75t_R) pin A" $(CHECKS_BUILD)/clock_layers_bad/check.log
	@echo "the clock layer check failed the low trunk and the clock into a gate, as it should"

# the bank's starting utilization and the top's arm channels, as the floorplan check measures them
CHECKS_FLOORPLAN_LEFS = $(CHECKS_CELL_LEFS) $(addprefix $(CHECKS_LEF)/,fakeram_256x128.lef fakeram7_64x28.lef \
  fakeregfile_32x46.lef fakeregfile_128x64.lef fakeregfile_64x64.lef) $(CHECKS_FLOW)/vmu_bank/views/vmu_bank.lef
CHECKS_FLOORPLAN_DEF_vmu_bank ?= $(CHECKS_BANK_RESULTS)/2_1_floorplan.odb.def
CHECKS_FLOORPLAN_DEF_vmu_top ?= $(CHECKS_TOP_RESULTS)/6_final.def
CHECKS_FLOORPLAN_CONFIG = $(CHECKS_ROOT)/flow/common.mk $(CHECKS_ROOT)/flow/vmu_top/config.mk
checks_floorplan_targets = $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/floorplan_targets.py --lef $(CHECKS_FLOORPLAN_LEFS) \
  --config $(CHECKS_FLOORPLAN_CONFIG)

.PHONY: check-floorplan-targets check-floorplan-targets-bad
check-floorplan-targets:
	$(checks_floorplan_targets) --name floorplan_targets --utilization 54 --channel-limit 12 \
	  --floorplan $(CHECKS_FLOORPLAN_DEF_vmu_bank) --top $(CHECKS_FLOORPLAN_DEF_vmu_top)

# the floorplan check's own bad bank, and the top against a channel limit of 10 um
check-floorplan-targets-bad:
	mkdir -p $(CHECKS_BUILD)
	! $(checks_floorplan_targets) --name floorplan_targets_bad --utilization 54 --channel-limit 10 \
	  --floorplan $(CHECKS_ROOT)/scripts/check_floorplan_cases/bank_bad_floorplan.def \
	  --top $(CHECKS_FLOORPLAN_DEF_vmu_top) > $(CHECKS_BUILD)/floorplan_targets_bad.log
	cat $(CHECKS_BUILD)/floorplan_targets_bad.log
	grep -q "^CHECK floorplan_targets_bad_utilization FAIL starting utilization 32.79%" $(CHECKS_BUILD)/floorplan_targets_bad.log
	grep -q "^CHECK floorplan_targets_bad_channels FAIL" $(CHECKS_BUILD)/floorplan_targets_bad.log
	@echo "the floorplan targets failed the bad bank's utilization and the top's channels against 10 um, as they should"

# flat timing of the top: its routed netlist with the bank's routed netlist and parasitics in each bank
# instance, one session a corner and mode, clocks propagated. A level's session has the lone bank too.
CHECKS_GRADE ?= $(CHECKS_ROOT)/build/grade
CHECKS_BANKS = u_bank0 u_bank1 u_bank2 u_bank3
CHECKS_FLAT_MODES ?= func shift

CHECKS_FLAT_INPUTS_vmu_top = $(CHECKS_BANK_RESULTS)/6_final.v $(CHECKS_TOP_RESULTS)/6_final.v \
  $(CHECKS_BANK_RESULTS)/6_final.spef $(CHECKS_TOP_RESULTS)/6_final.spef $(CHECKS_GRADE)/done
CHECKS_FLAT_ENV_vmu_top = FLAT_TOP=vmu_top FLAT_BANKS="$(CHECKS_BANKS)" \
  FLAT_NETLISTS="$(CHECKS_BANK_RESULTS)/6_final.v $(CHECKS_TOP_RESULTS)/6_final.v" \
  FLAT_BANK_SPEF=$(CHECKS_BANK_RESULTS)/6_final.spef FLAT_TOP_SPEF=$(CHECKS_TOP_RESULTS)/6_final.spef \
  FLAT_SDC=$(CHECKS_ROOT)/constraints/vmu_top.sdc
CHECKS_FLAT_INPUTS_vmu_bank = $(CHECKS_BANK_RESULTS)/6_final.v $(CHECKS_BANK_RESULTS)/6_final.spef $(CHECKS_GRADE)/done
CHECKS_FLAT_ENV_vmu_bank = FLAT_TOP=vmu_bank FLAT_BANKS= FLAT_NETLISTS=$(CHECKS_BANK_RESULTS)/6_final.v \
  FLAT_BANK_SPEF= FLAT_TOP_SPEF=$(CHECKS_BANK_RESULTS)/6_final.spef FLAT_SDC=$(CHECKS_ROOT)/constraints/vmu_bank.sdc

# level, corner, mode, folder, check name, more environment
checks_flat_session = rm -rf $(4) && mkdir -p $(4) && \
  for file in $(CHECKS_FLAT_INPUTS_$(1)); do \
    test -f $$file || { echo "CHECK $(5) FAIL no $$file"; exit 1; }; \
  done && \
  $(CHECKS_FLAT_ENV_$(1)) FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_OUT=$(4) GRADE_DIR=$(CHECKS_GRADE) $(6) \
  $(call timer_run,$(CHECKS_SCRIPTS)/flat_timing.tcl,$(4)/session.log) \
  || { tail -20 $(4)/session.log; rm -f $(4)/summary.rpt; echo "CHECK $(5) FAIL timing session $(2) $(3) stopped"; exit 1; }

define checks_flat
$(CHECKS_BUILD)/flat_$(1)/$(2)_$(3)/summary.rpt: $(wildcard $(filter-out %/done,$(CHECKS_FLAT_INPUTS_$(1)))) \
    $(CHECKS_SCRIPTS)/flat_timing.tcl \
    $(CHECKS_ROOT)/constraints/$(1).sdc
	$$(call checks_flat_session,$(1),$(2),$(3),$$(@D),flat_timing,$(if $(filter SS_func,$(2)_$(3)),FLAT_INSERTION=1))
endef
$(foreach level,vmu_bank vmu_top,$(foreach corner,SS FF,$(foreach mode,func shift,\
  $(eval $(call checks_flat,$(level),$(corner),$(mode))))))

checks_flat_runs = $(foreach corner,SS FF,$(foreach mode,$(CHECKS_FLAT_MODES),$(CHECKS_BUILD)/flat_$(1)/$(corner)_$(mode)))

.PHONY: check-flat-timing check-flat-timing-vmu_bank check-flat-timing-bad
# the top's wires must end on the pins of the bank whose netlist and parasitics fill its instances
CHECKS_BANK_LEF ?= $(CHECKS_FLOW)/vmu_bank/views/vmu_bank.lef
checks_bank_pins = $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/bank_pins.py --name $(1) --def $(CHECKS_TOP_RESULTS)/6_final.def \
  --lef $(CHECKS_BANK_LEF)

check-flat-timing: $(addsuffix /summary.rpt,$(call checks_flat_runs,vmu_top))
	status=0; \
	$(call checks_bank_pins,flat_timing_pins) || status=1; \
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/flat_timing.py timing --name flat_timing --banks 4 \
	  --run $(call checks_flat_runs,vmu_top) || status=1; \
	exit $$status

check-flat-timing-vmu_bank: $(addsuffix /summary.rpt,$(call checks_flat_runs,vmu_bank))
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/flat_timing.py timing --name flat_timing_vmu_bank --run $(call checks_flat_runs,vmu_bank)

# the bank alone with parasitics for only its first 2,000 nets must fail as unannotated, and its full
# session must fail a setup limit of 1 ns
CHECKS_FLAT_BAD = $(CHECKS_BUILD)/flat_bad
check-flat-timing-bad: $(CHECKS_BUILD)/flat_vmu_bank/SS_func/summary.rpt
	rm -rf $(CHECKS_FLAT_BAD)
	mkdir -p $(CHECKS_FLAT_BAD)
	awk '/^\*D_NET/ && ++nets > 2000 { exit } { print }' $(CHECKS_BANK_RESULTS)/6_final.spef > $(CHECKS_FLAT_BAD)/cut.spef
	$(call checks_flat_session,vmu_bank,SS,func,$(CHECKS_FLAT_BAD)/SS_func,flat_timing_bad,FLAT_TOP_SPEF=$(CHECKS_FLAT_BAD)/cut.spef)
	! $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/flat_timing.py timing --name flat_timing_bad --run $(CHECKS_FLAT_BAD)/SS_func \
	  > $(CHECKS_FLAT_BAD)/check.log
	! $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/flat_timing.py timing --name flat_timing_bad_limit --setup-limit 1000 \
	  --run $(CHECKS_BUILD)/flat_vmu_bank/SS_func >> $(CHECKS_FLAT_BAD)/check.log
	cat $(CHECKS_FLAT_BAD)/check.log
	grep -q "^FAIL func SS: [0-9]* loaded drivers without parasitics" $(CHECKS_FLAT_BAD)/check.log
	grep -q "^CHECK flat_timing_bad_func_SS FAIL" $(CHECKS_FLAT_BAD)/check.log
	grep -q "^CHECK flat_timing_bad_limit_func_SS FAIL" $(CHECKS_FLAT_BAD)/check.log
	@echo "the flat timing check failed the cut parasitics and the raised setup limit, as it should"

# insertion and skew at every register and memory clock pin of clk, from the flat SS session
.PHONY: check-clock-insertion check-clock-insertion-vmu_bank check-clock-insertion-bad
check-clock-insertion: $(CHECKS_BUILD)/flat_vmu_top/SS_func/summary.rpt
	status=0; \
	$(call checks_bank_pins,clock_insertion_pins) || status=1; \
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/flat_timing.py insertion --name clock_insertion --level vmu_top --banks 4 \
	  --run $(<D) --insertion-limit 590 --skew-limit 100 --port-budget 240 --internal-budget 270 || status=1; \
	exit $$status

# the bank alone, held to its nominal share of the insertion
check-clock-insertion-vmu_bank: $(CHECKS_BUILD)/flat_vmu_bank/SS_func/summary.rpt
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/flat_timing.py insertion --name clock_insertion_vmu_bank --level vmu_bank \
	  --run $(<D) --skew-limit 100 --port-budget 240 --internal-budget 270 --judge-internal

# the bank alone with ideal clocks must fail, since every insertion then reads zero
check-clock-insertion-bad:
	$(call checks_flat_session,vmu_bank,SS,func,$(CHECKS_BUILD)/insertion_bad,clock_insertion_bad,FLAT_INSERTION=1 FLAT_IDEAL_CLOCKS=1)
	! $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/flat_timing.py insertion --name clock_insertion_bad --level vmu_bank \
	  --run $(CHECKS_BUILD)/insertion_bad --skew-limit 100 --port-budget 240 --internal-budget 270 --judge-internal \
	  > $(CHECKS_BUILD)/insertion_bad/check.log
	cat $(CHECKS_BUILD)/insertion_bad/check.log
	grep -q "^FAIL clocks not propagated: clk" $(CHECKS_BUILD)/insertion_bad/check.log
	grep -q "^CHECK clock_insertion_bad FAIL" $(CHECKS_BUILD)/insertion_bad/check.log
	@echo "the insertion check failed the session with ideal clocks, as it should"

# transition at every pin of every clock net at SS, on the final netlist and parasitics that each level's
# sign-off run extracted. The top reads the bank's slow view as the sign-off does, so the bank's inner
# clock nets are judged at the bank level.
CHECKS_SIGNOFF_vmu_bank ?= $(CHECKS_ROOT)/build/signoff/vmu_bank
CHECKS_SIGNOFF_vmu_top ?= $(CHECKS_ROOT)/build/signoff/vmu_top
CHECKS_BANK_VIEWS ?= $(CHECKS_FLOW)/vmu_bank/views
CHECKS_SLEW_BLOCKS_vmu_bank =
CHECKS_SLEW_BLOCKS_vmu_top = $(CHECKS_BANK_VIEWS)/vmu_bank_SS.lib
CHECKS_CLOCK_SLEW_LIMIT = 75

# level, folder, parasitics, limit
checks_slew_session = rm -rf $(2) && mkdir -p $(2) && \
  SLEW_LEVEL=$(1) SLEW_NETLIST=$(CHECKS_SIGNOFF_$(1))/layout/final.v SLEW_SPEF=$(3) \
  SLEW_SDC=$(CHECKS_ROOT)/constraints/$(1).sdc SLEW_BLOCK_LIBS="$(CHECKS_SLEW_BLOCKS_$(1))" SLEW_LIMIT=$(4) \
  SLEW_OUT=$(2) GRADE_DIR=$(CHECKS_GRADE) $(call timer_run,$(CHECKS_SCRIPTS)/clock_slew.tcl,$(2)/session.log) \
  || { tail -5 $(2)/session.log; false; }
# level, check name
checks_slew_inputs = for file in $(CHECKS_SIGNOFF_$(1))/layout/final.v $(CHECKS_SIGNOFF_$(1))/parasitics/SS.spef \
    $(CHECKS_SLEW_BLOCKS_$(1)) $(CHECKS_GRADE)/done; do \
    test -f $$file || { echo "CHECK $(2) FAIL no $$file"; exit 1; }; \
  done
checks_slew_judge = $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/clock_slew.py --name $(1) --run $(2) --clocks $(CHECKS_CLOCK_PORTS_$(3))

define checks_clock_slew
.PHONY: check-clock-slew-$(1)
check-clock-slew-$(1):
	$$(call checks_slew_inputs,$(1),clock_slew_$(1))
	status=0; \
	$$(call checks_slew_session,$(1),$(CHECKS_BUILD)/clock_slew_$(1),$(CHECKS_SIGNOFF_$(1))/parasitics/SS.spef,$(CHECKS_CLOCK_SLEW_LIMIT)) \
	  || status=1; \
	$$(call checks_slew_judge,clock_slew_$(1),$(CHECKS_BUILD)/clock_slew_$(1),$(1)) || status=1; \
	exit $$$$status
endef
$(foreach level,vmu_bank vmu_top,$(eval $(call checks_clock_slew,$(level))))

# the bank's session against a limit of 20 ps must fail on its pins, and with parasitics for only its
# first 2,000 nets it must fail on the clock nets left without them
CHECKS_SLEW_BAD = $(CHECKS_BUILD)/clock_slew_bad
.PHONY: check-clock-slew-bad
check-clock-slew-bad:
	$(call checks_slew_inputs,vmu_bank,clock_slew_bad)
	rm -rf $(CHECKS_SLEW_BAD)
	$(call checks_slew_session,vmu_bank,$(CHECKS_SLEW_BAD)/limit,$(CHECKS_SIGNOFF_vmu_bank)/parasitics/SS.spef,20)
	! $(call checks_slew_judge,clock_slew_bad_limit,$(CHECKS_SLEW_BAD)/limit,vmu_bank) > $(CHECKS_SLEW_BAD)/check.log
	awk '/^\*D_NET/ && ++nets > 2000 { exit } { print }' $(CHECKS_SIGNOFF_vmu_bank)/parasitics/SS.spef \
	  > $(CHECKS_SLEW_BAD)/cut.spef
	! ( $(call checks_slew_session,vmu_bank,$(CHECKS_SLEW_BAD)/cut,$(CHECKS_SLEW_BAD)/cut.spef,$(CHECKS_CLOCK_SLEW_LIMIT)) )
	grep -q "^CLOCK_SLEW [0-9]* clock nets without parasitics" $(CHECKS_SLEW_BAD)/cut/session.log
	! $(call checks_slew_judge,clock_slew_bad_cut,$(CHECKS_SLEW_BAD)/cut,vmu_bank) >> $(CHECKS_SLEW_BAD)/check.log
	cat $(CHECKS_SLEW_BAD)/check.log
	grep -q "^FAIL .* over 20 ps$$" $(CHECKS_SLEW_BAD)/check.log
	grep -q "^CHECK clock_slew_bad_limit FAIL" $(CHECKS_SLEW_BAD)/check.log
	grep -q "^FAIL [0-9]* clock nets without parasitics" $(CHECKS_SLEW_BAD)/check.log
	grep -q "^CHECK clock_slew_bad_cut FAIL" $(CHECKS_SLEW_BAD)/check.log
	@echo "the clock slew check failed the 20 ps limit and the cut parasitics, as it should"

# hold at FF on the top, with the banks as their routed views and as their routed netlists and parasitics,
# joined by endpoint and judged by the classes of the flow's hold repair. A session that stops leaves no
# table, so its mode fails in the judge as well.
CHECKS_GAP_CORNER = FF
CHECKS_GAP_MODES ?= func shift
CHECKS_GAP = $(CHECKS_BUILD)/hold_gap
CHECKS_GAP_INPUTS_views = $(CHECKS_TOP_RESULTS)/6_final.v $(CHECKS_TOP_RESULTS)/6_final.spef \
  $(CHECKS_BANK_VIEWS)/vmu_bank_$(CHECKS_GAP_CORNER).lib $(CHECKS_GRADE)/done
CHECKS_GAP_INPUTS_flat = $(CHECKS_TOP_RESULTS)/6_final.v $(CHECKS_TOP_RESULTS)/6_final.spef \
  $(CHECKS_BANK_RESULTS)/6_final.v $(CHECKS_BANK_RESULTS)/6_final.spef $(CHECKS_GRADE)/done
CHECKS_GAP_ENV = GAP_CORNER=$(CHECKS_GAP_CORNER) GAP_BANKS="$(CHECKS_BANKS)" GRADE_DIR=$(CHECKS_GRADE) \
  GAP_TOP_NETLIST=$(CHECKS_TOP_RESULTS)/6_final.v GAP_TOP_SPEF=$(CHECKS_TOP_RESULTS)/6_final.spef \
  GAP_BANK_VIEW=$(CHECKS_BANK_VIEWS)/vmu_bank_$(CHECKS_GAP_CORNER).lib \
  GAP_BANK_NETLIST=$(CHECKS_BANK_RESULTS)/6_final.v GAP_BANK_SPEF=$(CHECKS_BANK_RESULTS)/6_final.spef \
  GAP_SDC=$(CHECKS_ROOT)/constraints/vmu_top.sdc

# reading, mode, folder, check name, more environment
checks_gap_session = ( mkdir -p $(3) && rm -f $(3)/$(1).tsv && \
  for file in $(CHECKS_GAP_INPUTS_$(1)); do \
    test -f $$file || { echo "CHECK $(4) FAIL no $$file"; exit 1; }; \
  done && \
  $(CHECKS_GAP_ENV) GAP_READING=$(1) GAP_MODE=$(2) GAP_OUT=$(3)/$(1).tsv $(5) \
  $(call timer_run,$(CHECKS_SCRIPTS)/hold_gap.tcl,$(3)/$(1).log) \
  || { tail -20 $(3)/$(1).log; rm -f $(3)/$(1).tsv; echo "CHECK $(4) FAIL $(1) timing session $(2) stopped"; exit 1; } )
# check name, mode, folder, more options
checks_gap_judge = $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/hold_gap.py --name $(1) --mode $(2) --corner $(CHECKS_GAP_CORNER) \
  --banks $(CHECKS_BANKS) --views $(3)/views.tsv --flat $(3)/flat.tsv $(4)

.PHONY: check-hold-gap check-hold-gap-bad
check-hold-gap:
	status=0; \
	$(foreach mode,$(CHECKS_GAP_MODES),\
	  $(foreach reading,views flat,$(call checks_gap_session,$(reading),$(mode),$(CHECKS_GAP)/$(mode),hold_gap_$(mode)) \
	    || status=1;) \
	  $(call checks_gap_judge,hold_gap,$(mode),$(CHECKS_GAP)/$(mode),--joined $(CHECKS_GAP)/$(mode)/joined.tsv) \
	    > $(CHECKS_GAP)/$(mode)/check.log || status=1; \
	  cat $(CHECKS_GAP)/$(mode)/check.log;) \
	exit $$status

# the functional tables against a hold limit of 50 ps, the flat table cut short, the flat table without
# one endpoint, and a views session whose bank view is missing must each fail
CHECKS_GAP_BAD = $(CHECKS_BUILD)/hold_gap_bad
check-hold-gap-bad:
	rm -rf $(CHECKS_GAP_BAD)
	$(call checks_gap_session,views,func,$(CHECKS_GAP_BAD),hold_gap_bad_func)
	$(call checks_gap_session,flat,func,$(CHECKS_GAP_BAD),hold_gap_bad_func)
	! $(call checks_gap_judge,hold_gap_bad_limit,func,$(CHECKS_GAP_BAD),--hold-limit 50) > $(CHECKS_GAP_BAD)/check.log
	mkdir -p $(CHECKS_GAP_BAD)/cut $(CHECKS_GAP_BAD)/short
	cp $(CHECKS_GAP_BAD)/views.tsv $(CHECKS_GAP_BAD)/cut/views.tsv
	head -n 20000 $(CHECKS_GAP_BAD)/flat.tsv > $(CHECKS_GAP_BAD)/cut/flat.tsv
	! $(call checks_gap_judge,hold_gap_bad_cut,func,$(CHECKS_GAP_BAD)/cut) >> $(CHECKS_GAP_BAD)/check.log
	cp $(CHECKS_GAP_BAD)/views.tsv $(CHECKS_GAP_BAD)/short/views.tsv
	awk -F '\t' '/^u_axi/ && !dropped { dropped = 1; next } { print }' $(CHECKS_GAP_BAD)/flat.tsv \
	  > $(CHECKS_GAP_BAD)/short/flat.tsv
	! $(call checks_gap_judge,hold_gap_bad_short,func,$(CHECKS_GAP_BAD)/short) >> $(CHECKS_GAP_BAD)/check.log
	! $(call checks_gap_session,views,func,$(CHECKS_GAP_BAD)/noview,hold_gap_bad_noview_func,\
	  GAP_BANK_VIEW=$(CHECKS_GAP_BAD)/none.lib) >> $(CHECKS_GAP_BAD)/check.log
	cp $(CHECKS_GAP_BAD)/flat.tsv $(CHECKS_GAP_BAD)/noview/flat.tsv
	! $(call checks_gap_judge,hold_gap_bad_noview,func,$(CHECKS_GAP_BAD)/noview) >> $(CHECKS_GAP_BAD)/check.log
	cat $(CHECKS_GAP_BAD)/check.log
	grep -q "^FAIL port inputs: hold [0-9.]* ps under 50 ps" $(CHECKS_GAP_BAD)/check.log
	grep -q "^CHECK hold_gap_bad_limit_func FAIL" $(CHECKS_GAP_BAD)/check.log
	grep -q "^FAIL .*cut/flat.tsv ends before its timing session did" $(CHECKS_GAP_BAD)/check.log
	grep -q "^CHECK hold_gap_bad_cut_func FAIL" $(CHECKS_GAP_BAD)/check.log
	grep -q "^FAIL 1 endpoints only in the views reading" $(CHECKS_GAP_BAD)/check.log
	grep -q "^CHECK hold_gap_bad_short_func FAIL" $(CHECKS_GAP_BAD)/check.log
	grep -q "^CHECK hold_gap_bad_noview_func FAIL views timing session func stopped" $(CHECKS_GAP_BAD)/check.log
	grep -q "^CHECK hold_gap_bad_noview_func FAIL no .*noview/views.tsv" $(CHECKS_GAP_BAD)/check.log
	@echo "the hold gap check failed the 50 ps limit, the cut table, the missing endpoint and the stopped session, as it should"
