# place and route: laypnr takes OpenROAD's command line, so the flow runs it under OpenROAD's name
export OPENROAD_EXE ?= /usr/local/bin/laypnr

# GRT_HOLD_MISSED_ONLY=1 gives global routing's hold repair laypnr's -hold_missed_only, through a hook
# that the flow's scripts source before that stage (flow/scripts/grt_hold_option.tcl)
ifeq ($(GRT_HOLD_MISSED_ONLY),1)
export GRT_HOLD_HOOK := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/grt_hold_hook.tcl
endif

TOOLS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TOOLS_GRADE ?= $(TOOLS_ROOT)/build/grade
TOOLS_THREADS ?= 4
empty :=
space := $(empty) $(empty)
comma := ,

# synthesis: gatesyn runs tools/synth.tcl, which writes synth.v, cells.rpt and the stages for eqcheck
SYNTH_EXE ?= gatesyn
SYNTH_BANK_LIB ?=
SYNTH_RTL := $(wildcard $(TOOLS_ROOT)/rtl/*.sv)

$(TOOLS_ROOT)/build/synth/%/synth.v: $(TOOLS_GRADE)/done $(SYNTH_RTL) $(TOOLS_ROOT)/constraints/%.sdc \
    $(TOOLS_ROOT)/tools/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	cd $(TOOLS_ROOT) && GRADE_DIR=$(TOOLS_GRADE) SYNTH_THREADS=$(TOOLS_THREADS) \
	  $(SYNTH_EXE) --run-record $(@D)/run.json tools/synth.tcl $* $(@D) $(if $(filter vmu_top,$*),$(SYNTH_BANK_LIB)) \
	  > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E "^(Warning|Error)|FLOW-04[06]" $(@D)/synth.log || true
	cat $(@D)/cells.rpt | head -9

# equivalence: eqcheck refuses inputs in its working folder and paths through a link, so the job runs in
# the real folder with its inputs one folder below
EQUIV_EXE ?= eqcheck
EQUIV_BUDGET_S ?= 3600
EQUIV_SS_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(TOOLS_GRADE)/lib/asap7sc7p5t_*_$(vt)_SS_nldm_*))
EQUIV_MACROS_vmu_bank = fakeram_256x128 fakeram7_64x28 fakeregfile_32x46
EQUIV_MACROS_vmu_top = fakeregfile_128x64 fakeregfile_64x64

$(TOOLS_ROOT)/build/equiv/%/pass: $(TOOLS_ROOT)/build/synth/%/synth.v
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp $< $(@D)/in/synth.v
	cp -r $(<D)/stages $(@D)/in/stages
	cd $(TOOLS_ROOT) && $(SYNTH_EXE) ref --top $* $(if $(filter vmu_top,$*),--blackbox vmu_bank) \
	  $(addprefix --lib ,$(EQUIV_SS_LIBS) $(foreach m,$(EQUIV_MACROS_$*),$(TOOLS_GRADE)/lib/$(m)_SS.lib)) \
	  -o $(@D)/in/ref.v --findings $(@D)/in/ref.found rtl/vmu_pkg.sv $(filter-out %/vmu_pkg.sv,$(SYNTH_RTL)) \
	  > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach f,$(EQUIV_SS_LIBS) $(foreach m,$(EQUIV_MACROS_$*),$(TOOLS_GRADE)/lib/$(m)_SS.lib),'$(f)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(if $(filter vmu_top,$*),'clk'$(comma) 'pclk','clk')]"; \
	  $(if $(filter vmu_top,$*),echo "control_rule: off";) \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(TOOLS_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(@D)/job.yaml
	cd "$$(realpath $(@D))" && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E "Verdict" run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: not proved, see $(@D)/run.log"; exit 1; fi
	touch $@

# the placed netlist against the RTL: scan is held off, and the scan outputs, which the RTL ties low, are
# taken off both sides
EQUIV_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
EQUIV_NO_SCAN_OUT = s{^(module\s+\w+\s*\()(.*?)(\);)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); $$ports =~ s/,\s*scan_out\b//; $$ports =~ s/\bscan_out\s*,\s*//; "$$head$$ports$$tail"}mse; s/^(\s*)output (\[\d+:0\] )?scan_out;/$$1wire $$2scan_out;/m
EQUIV_LEFS_vmu_bank = $(EQUIV_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(EQUIV_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach m,$(EQUIV_MACROS_vmu_bank),$(EQUIV_PLATFORM)/lef/$(m).lef)

$(TOOLS_ROOT)/build/equiv/%_placed/pass: $(TOOLS_ROOT)/build/flow/%/placed.def $(TOOLS_ROOT)/build/equiv/%/pass
	rm -rf $(@D)
	mkdir -p $(@D)/in
	{ for lef in $(EQUIV_LEFS_$*); do echo "read_lef $$lef"; done; \
	  echo "read_def $<"; \
	  echo "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(@D)/placed_full.v"; } > $(@D)/def_to_verilog.tcl
	openroad -no_init -exit $(@D)/def_to_verilog.tcl > $(@D)/def_to_verilog.log 2>&1 || { tail -20 $(@D)/def_to_verilog.log; exit 1; }
	perl -0pe '$(EQUIV_NO_SCAN_OUT)' $(@D)/placed_full.v > $(@D)/in/placed.v
	rm $(@D)/placed_full.v
	cp -r $(TOOLS_ROOT)/build/synth/$*/stages $(@D)/in/stages
	cd $(TOOLS_ROOT) && $(SYNTH_EXE) ref --top $* $(if $(filter vmu_top,$*),--blackbox vmu_bank) --remove-port scan_out \
	  $(addprefix --lib ,$(EQUIV_SS_LIBS) $(foreach m,$(EQUIV_MACROS_$*),$(TOOLS_GRADE)/lib/$(m)_SS.lib)) \
	  -o $(@D)/in/ref.v --findings $(@D)/in/ref.found rtl/vmu_pkg.sv $(filter-out %/vmu_pkg.sv,$(SYNTH_RTL)) \
	  > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	sed -e 's#in/synth.v#in/placed.v#' $(TOOLS_ROOT)/build/equiv/$*/job.yaml > $(@D)/job.yaml
	echo "constants: {scan_en: 0}" >> $(@D)/job.yaml
	cd "$$(realpath $(@D))" && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E "Verdict" run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: not proved, see $(@D)/run.log"; exit 1; fi
	touch $@

# simulation: poppy compiles and runs in one call, in four states. The arguments are the file list, the
# top module and the run folder, which gets sim.log and the exit status. A fourth argument marks a
# netlist, which runs without specify paths and timing checks
SIM_EXE ?= poppy
SIM_TIMEOUT_S ?= 1800
SIM_SEED ?= 1
sim_run = cd $(3) && { timeout $(SIM_TIMEOUT_S) $(SIM_EXE) sim $(if $(4),-nospecify) --timescale 1ns/1ps \
  --threads $(TOOLS_THREADS) --seed $(SIM_SEED) -f $(1) --top $(2) > sim.log 2>&1; echo $$? > status; }

# static timing: laypnr reads OpenROAD's Tcl and times the flat hierarchy in a fraction of sta's time. The
# arguments are the script and its log
TIMER_EXE ?= laypnr
TIMER_TIMEOUT_S ?= 1800
timer_run = timeout $(TIMER_TIMEOUT_S) $(TIMER_EXE) -no_init -threads $(TOOLS_THREADS) -exit $(1) > $(2) 2>&1
