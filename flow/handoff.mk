HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_MANIFEST ?= $(HANDOFF_ROOT)/runs/handoff_manifest.txt
HANDOFF_LEVELS = vmu_bank vmu_top
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD ?= openroad
HANDOFF_SCRIPTS = $(HANDOFF_ROOT)/scripts/handoff
HANDOFF_GRADE = $(HANDOFF_ROOT)/build/grade
HANDOFF_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
HANDOFF_BANK_VIEWS = $(FLOW_BUILD)/vmu_bank/views

.PHONY: handoff handoff-views

# the bank is finished in a make call of its own, because the top's flow decides when make starts
# whether it takes the bank's routed views or its placed abstract. Thread counts such as
# FLOW_CORES_vmu_top go in the environment: given on make's command line, they enter the flow's
# settings stamps and rerun every stage.
handoff:
	$(MAKE) flow-vmu_bank-views
	$(MAKE) flow-vmu_top-eco
	$(MAKE) handoff-views
	python3 $(HANDOFF_SCRIPTS)/manifest.py write --root $(HANDOFF_ROOT) \
	  --views $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS)) --out $(HANDOFF_MANIFEST)

# final layout of each level, the top's from its ECO stage
HANDOFF_RESULTS_vmu_bank = $(call flow_results,vmu_bank)
HANDOFF_RESULTS_vmu_top = $(flow_eco_results)

# libraries and abstracts of each level, for the constraint sessions
HANDOFF_LEFS_vmu_bank = $(HANDOFF_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(HANDOFF_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(addprefix $(HANDOFF_LEF_DIR)/,fakeram_256x128.lef fakeram7_64x28.lef fakeregfile_32x46.lef)
HANDOFF_LEFS_vmu_top = $(filter-out %/fakeram_256x128.lef %/fakeram7_64x28.lef %/fakeregfile_32x46.lef,$(HANDOFF_LEFS_vmu_bank)) \
  $(addprefix $(HANDOFF_LEF_DIR)/,fakeregfile_128x64.lef fakeregfile_64x64.lef) $(HANDOFF_BANK_VIEWS)/vmu_bank.lef
HANDOFF_MEMORIES_vmu_bank = fakeram_256x128 fakeram7_64x28 fakeregfile_32x46
HANDOFF_MEMORIES_vmu_top = fakeregfile_128x64 fakeregfile_64x64
handoff_libs = $(HANDOFF_GRADE)/lib/asap7sc7p5t_*_$(2)_nldm_* \
  $(foreach memory,$(HANDOFF_MEMORIES_$(1)),$(HANDOFF_GRADE)/lib/$(memory)_$(2).lib) \
  $(if $(filter vmu_top,$(1)),$(HANDOFF_BANK_VIEWS)/vmu_bank_$(2).lib)
HANDOFF_INPUTS_vmu_bank = $(HANDOFF_GRADE)/done
HANDOFF_INPUTS_vmu_top = $(HANDOFF_GRADE)/done $(HANDOFF_BANK_VIEWS)/vmu_bank.lef $(HANDOFF_BANK_VIEWS)/vmu_bank.gds

define handoff_level
HANDOFF_VIEWS_$(1) = $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc)) \
  $(HANDOFF_DIR)/$(1)/grade/grade.mk $(HANDOFF_DIR)/$(1)/clock_wire.rpt

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_RESULTS_$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_RESULTS_$(1))/6_final.odb
	mkdir -p $$(@D)
	cp $(HANDOFF_RESULTS_$(1))/6_final.v $$@

# parasitics: the sign-off's own extraction of the final layout, one file a corner
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/signoff/$(1)/parasitics/$(corner).spef) &: \
    $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_INPUTS_$(1)) \
    $(HANDOFF_ROOT)/signoff/$(1).toml $(HANDOFF_ROOT)/signoff/$(1).limits.toml $(HANDOFF_ROOT)/constraints/$(1).sdc
	cd $(HANDOFF_ROOT) && signoff run signoff/$(1).toml --only parasitics -j $(HANDOFF_THREADS) \
	  --out $(HANDOFF_DIR)/signoff/$(1) > $(HANDOFF_DIR)/signoff_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/signoff_$(1).log; exit 1; }
	tail -1 $(HANDOFF_DIR)/signoff_$(1).log

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_DIR)/signoff/$(1)/parasitics/%.spef
	mkdir -p $$(@D)
	cp $$< $$@

# grade set-up: the libraries that the level reads, its derates, its clock wire setting and the
# flow's variables
$(HANDOFF_DIR)/$(1)/grade/grade.mk: $(HANDOFF_GRADE)/done
	rm -rf $$(@D)
	mkdir -p $$(@D)/lib
	cp $(HANDOFF_GRADE)/lib/asap7sc7p5t_* $(foreach memory,$(HANDOFF_MEMORIES_$(1)),$(HANDOFF_GRADE)/lib/$(memory)_*.lib) $$(@D)/lib
	cp $(HANDOFF_GRADE)/$(1)/derate_*.tcl $(HANDOFF_GRADE)/$(1)/parasitics.tcl $(HANDOFF_GRADE)/ratios.rpt $$(@D)
	cp $(HANDOFF_GRADE)/$(1)/grade.mk $$@

$(HANDOFF_DIR)/$(1)/clock_wire.rpt: $(HANDOFF_RESULTS_$(1))/6_final.odb $(FLOW_SCRIPT_DIR)/clock_wire_layers.py
	mkdir -p $$(@D)
	python3 $(FLOW_SCRIPT_DIR)/clock_wire_layers.py $(HANDOFF_RESULTS_$(1))/6_final.def \
	  --trunk-layers $(FLOW_TRUNK_LAYERS_$(1)) --report $$@ > /dev/null
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# constraints of each mode at each corner, flattened as the sign-off reads them
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_INPUTS_$(1)) \
    $(HANDOFF_DIR)/signoff/$(1)/parasitics/$(3).spef $(HANDOFF_ROOT)/constraints/$(1).sdc $(HANDOFF_SCRIPTS)/write_sdc.tcl
	mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	HANDOFF_ROOT=$(HANDOFF_ROOT) HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" HANDOFF_LEFS="$(HANDOFF_LEFS_$(1))" \
	  HANDOFF_DEF=$(HANDOFF_RESULTS_$(1))/6_final.def HANDOFF_SPEF=$(HANDOFF_DIR)/signoff/$(1)/parasitics/$(3).spef \
	  HANDOFF_SIGNOFF_LIBERTY=$(HANDOFF_DIR)/signoff/$(1)/liberty HANDOFF_SDC=constraints/$(1).sdc HANDOFF_MODE=$(2) \
	  HANDOFF_CORNER=$(3) HANDOFF_OUT=$$@.new GRADE_DIR=$(HANDOFF_GRADE) \
	  $(HANDOFF_OPENROAD) -no_init -exit $(HANDOFF_SCRIPTS)/write_sdc.tcl > $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3).log; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# the bank's abstract and timing views, which the top was laid out and signed off with
HANDOFF_VIEWS_vmu_bank += $(HANDOFF_DIR)/vmu_bank/vmu_bank.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vmu_bank/vmu_bank_$(corner).lib)

$(HANDOFF_DIR)/vmu_bank/vmu_bank.lef: $(HANDOFF_BANK_VIEWS)/vmu_bank.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/vmu_bank/vmu_bank_%.lib: $(HANDOFF_BANK_VIEWS)/vmu_bank.lef
	mkdir -p $(@D)
	cp $(HANDOFF_BANK_VIEWS)/vmu_bank_$*.lib $@

handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_VIEWS_$(level)))
