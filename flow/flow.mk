FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifeq ($(origin OPENROAD_EXE),undefined)
include $(FLOW_ROOT)/tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 4
FLOW_CORES_vmu_bank ?= 8
FLOW_CORES_vmu_top ?= 4
FLOW_SCRIPT_DIR := $(FLOW_ROOT)/flow/scripts

# the memory tap trial's settings (flow/scripts/cts_finish.tcl) reach the flow only where given
ifdef CTS_MEMORY_LEAD
export CTS_MEMORY_LEAD
endif
ifdef CTS_MEMORY_LEVELS
export CTS_MEMORY_LEVELS
endif

# the platform sets DONT_USE_CELLS outright, so additions go on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(or $(FLOW_CORES_$(1)),$(FLOW_CORES)) OPENROAD_EXE=$(OPENROAD_EXE) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS_$(1))

# content stamps: a stage reruns when the checksum of one of its inputs or settings changes, and never
# for a file's date alone. Each level's settings are split by stage, with the checksum of each file
# that they name.
.PHONY: FLOW_FORCE
FLOW_FORCE:

flow_stamps = $(FLOW_BUILD)/$(1)/stamps
FLOW_STAGES = synth floorplan place cts grt route final generate_abstract

define flow_settings
$(addprefix $(call flow_stamps,$(1))/settings.,$(FLOW_STAGES)) &: FLOW_FORCE | $(FLOW_NETLIST_$(1)) $(FLOW_DEPS_$(1))
	@$$(call flow_make,$(1)) vars > /dev/null
	@python3 $(FLOW_SCRIPT_DIR)/stage_settings.py \
	  --vars $(FLOW_BUILD)/$(1)/objects/asap7/$(1)/base/vars.sh --variables $(FLOW_HOME)/scripts/variables.yaml \
	  --flow-home $(FLOW_HOME) --outputs $(FLOW_BUILD)/$(1) --out $(call flow_stamps,$(1))
endef

# one rule a stage: level, result, settings stage, inputs, the flow's targets. Each stage saves its
# database and its DEF.
define flow_stage
$(call flow_stamps,$(1))/$(2).md5: $(4) $(call flow_stamps,$(1))/settings.$(3) FLOW_FORCE
	@md5sum $$(filter-out FLOW_FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call flow_results,$(1))/$(2).odb: $(call flow_stamps,$(1))/$(2).md5
	$$(call flow_make,$(1)) $(5)
	$$(call flow_make,$(1)) $(2).odb.def
endef

define flow_level
$(call flow_results,$(1))/1_2_yosys.v: $(FLOW_NETLIST_$(1))
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(call flow_results,$(1))/1_2_yosys.sdc: $(FLOW_SDC_$(1))
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(call flow_settings,$(1))
$(call flow_stage,$(1),1_synth,synth,$(call flow_results,$(1))/1_2_yosys.v $(call flow_results,$(1))/1_2_yosys.sdc \
  $(FLOW_DEPS_$(1)),do-1_synth)
$(call flow_stage,$(1),2_1_floorplan,floorplan,$(call flow_results,$(1))/1_synth.odb,do-2_1_floorplan do-2_floorplan.sdc)
$(call flow_stage,$(1),2_2_floorplan_macro,floorplan,$(call flow_results,$(1))/2_1_floorplan.odb,do-2_2_floorplan_macro)
$(call flow_stage,$(1),2_3_floorplan_tapcell,floorplan,$(call flow_results,$(1))/2_2_floorplan_macro.odb,do-2_3_floorplan_tapcell)
$(call flow_stage,$(1),2_floorplan,floorplan,$(call flow_results,$(1))/2_3_floorplan_tapcell.odb,do-2_4_floorplan_pdn do-2_floorplan)
$(call flow_stage,$(1),3_1_place_gp_skip_io,place,$(call flow_results,$(1))/2_floorplan.odb,do-3_1_place_gp_skip_io)
$(call flow_stage,$(1),3_2_place_iop,place,$(call flow_results,$(1))/3_1_place_gp_skip_io.odb,do-3_2_place_iop)
$(call flow_stage,$(1),3_3_place_gp,place,$(call flow_results,$(1))/3_2_place_iop.odb,do-3_3_place_gp)
$(call flow_stage,$(1),3_place,place,$(call flow_results,$(1))/3_3_place_gp.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
$(call flow_stage,$(1),4_cts,cts,$(call flow_results,$(1))/3_place.odb,do-4_1_cts do-4_cts)
$(call flow_stage,$(1),5_1_grt,grt,$(call flow_results,$(1))/4_cts.odb,do-5_1_grt)
$(call flow_stage,$(1),5_2_route,route,$(call flow_results,$(1))/5_1_grt.odb,do-5_2_route)
$(call flow_stage,$(1),5_route,route,$(call flow_results,$(1))/5_2_route.odb,do-5_3_fillcell do-5_route do-5_route.sdc)
$(call flow_stage,$(1),6_final,final,$(call flow_results,$(1))/5_route.odb,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

# the layout stream, with the GDS of the blocks that the level places
$(call flow_results,$(1))/6_final.gds: $(call flow_results,$(1))/6_final.odb $(FLOW_GDS_DEPS_$(1))
	$$(call flow_make,$(1)) $(if $(FLOW_GDS_DEPS_$(1)),ADDITIONAL_GDS='$(FLOW_GDS_DEPS_$(1))') do-gds

$(FLOW_BUILD)/$(1)/placed.def: $(call flow_results,$(1))/3_3_place_gp.odb
	cp $(call flow_results,$(1))/3_3_place_gp.odb.def $$@

.PHONY: flow-$(1)-place flow-$(1)-cts flow-$(1)-grt flow-$(1)-route flow-$(1)-final flow-$(1)-gds
flow-$(1)-place: $(FLOW_BUILD)/$(1)/placed.def
flow-$(1)-cts: $(call flow_results,$(1))/4_cts.odb
flow-$(1)-grt: $(call flow_results,$(1))/5_1_grt.odb
flow-$(1)-route: $(call flow_results,$(1))/5_route.odb
flow-$(1)-final: $(call flow_results,$(1))/6_final.odb
flow-$(1)-gds: $(call flow_results,$(1))/6_final.gds
endef

FLOW_NETLIST_vmu_bank ?= $(FLOW_ROOT)/build/synth/vmu_bank/synth.v
FLOW_SDC_vmu_bank ?= $(FLOW_ROOT)/constraints/vmu_bank.sdc
FLOW_ARGS_vmu_bank = SYNTH_NETLIST_FILES=$(FLOW_NETLIST_vmu_bank) SDC_FILE=$(FLOW_SDC_vmu_bank)

$(eval $(call flow_level,vmu_bank))

# views of the bank for the top, each corner in a session of its own: from the legal, repaired
# placement into abstract/, which CI builds and the top's early runs read, and from the routed layout
# into views/, with its GDS, for sign-off
FLOW_VIEW_CORNERS = SS TT FF
flow_view = $(call flow_make,vmu_bank) VIEW_STAGE=$(1) VIEW_CORNER=$(2) VIEW_DIR=$(3) \
  RUN_LOG_NAME_STEM=views_$(1)_$(2) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/block_views.tcl > /dev/null

define flow_views
$(call flow_stamps,vmu_bank)/views_$(1).md5: $(call flow_results,vmu_bank)/$(1).odb $(FLOW_SCRIPT_DIR)/block_views.tcl \
    $(FLOW_SDC_vmu_bank) $(call flow_stamps,vmu_bank)/settings.generate_abstract FLOW_FORCE
	@md5sum $$(filter-out FLOW_FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/vmu_bank/$(2)/vmu_bank.lef: $(call flow_stamps,vmu_bank)/views_$(1).md5
	rm -rf $$(@D)
	$(foreach corner,$(FLOW_VIEW_CORNERS),$$(call flow_view,$(1),$(corner),$$(@D)) &&) true
endef
$(eval $(call flow_views,3_place,abstract))
$(eval $(call flow_views,6_final,views))

$(FLOW_BUILD)/vmu_bank/views/vmu_bank.gds: $(call flow_results,vmu_bank)/6_final.gds $(FLOW_BUILD)/vmu_bank/views/vmu_bank.lef
	cp $< $@

# clock wire by layer of a routed level, trunks against the grade set-up's trunk layers
FLOW_TRUNK_LAYERS_vmu_bank = M5 M6
FLOW_TRUNK_LAYERS_vmu_top = M6 M7
define flow_clock_wire
$(FLOW_BUILD)/$(1)/clock_wire.rpt: $(call flow_results,$(1))/6_final.odb $(FLOW_SCRIPT_DIR)/clock_wire_layers.py
	python3 $(FLOW_SCRIPT_DIR)/clock_wire_layers.py $(call flow_results,$(1))/6_final.def \
	  --trunk-layers $(FLOW_TRUNK_LAYERS_$(1)) --report $$@
endef
$(foreach level,vmu_bank vmu_top,$(eval $(call flow_clock_wire,$(level))))

.PHONY: flow-vmu_bank-views-placed flow-vmu_bank-views
flow-vmu_bank-views-placed: $(FLOW_BUILD)/vmu_bank/abstract/vmu_bank.lef
flow-vmu_bank-views: $(FLOW_BUILD)/vmu_bank/views/vmu_bank.lef $(FLOW_BUILD)/vmu_bank/views/vmu_bank.gds \
  $(FLOW_BUILD)/vmu_bank/clock_wire.rpt

FLOW_NETLIST_vmu_top ?= $(FLOW_ROOT)/build/synth/vmu_top/synth.v
FLOW_SDC_vmu_top ?= $(FLOW_ROOT)/constraints/vmu_top.sdc
# the top takes the views of the bank's routed layout once they exist, else the placement's abstract
FLOW_BANK_VIEWS = $(FLOW_BUILD)/vmu_bank/views
FLOW_BANK_LEF = $(if $(wildcard $(FLOW_BANK_VIEWS)/vmu_bank.lef),$(FLOW_BANK_VIEWS),$(FLOW_BUILD)/vmu_bank/abstract)/vmu_bank.lef
FLOW_DEPS_vmu_top = $(FLOW_BANK_LEF) $(wildcard $(FLOW_BANK_VIEWS)/vmu_bank_*.lib)
FLOW_ARGS_vmu_top = SYNTH_NETLIST_FILES=$(FLOW_NETLIST_vmu_top) SDC_FILE=$(FLOW_SDC_vmu_top) \
  BANK_VIEWS=$(patsubst %/,%,$(dir $(FLOW_BANK_LEF)))
FLOW_GDS_DEPS_vmu_top = $(FLOW_BANK_VIEWS)/vmu_bank.gds

$(eval $(call flow_level,vmu_top))

# ECO on the routed top: a variant of its own, written from the base variant's final layout, with its
# final report and stream made by the flow's own steps. The margins make the repair reach pins that
# the flow's extraction puts just under the limits, since the sign-off's extraction reads them higher.
FLOW_ECO_FROM = base
FLOW_ECO_VARIANT = eco
FLOW_ECO_SLEW_MARGIN = 10
FLOW_ECO_CAP_MARGIN = 10
# a clock net over the tree's target gets its driver one size up in this list, the tree's buffers and
# one beyond them
FLOW_ECO_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# clock skew: off, so that the leaves stay as the tree left them. Where the tree's buffers stood
# without a bound on their distance, leaves 14 ps and more before the top's median took a smaller
# driver (FLOW_ECO_SKEW_EARLY = 14), where their slew stayed under 70 ps and what their registers
# launch kept 25 ps of setup slack. On the tree of bounded buffer distance the skew is set by the
# banks' earliest flops against the top's latest registers, and the 130 smaller drivers left it as
# it was and took 8.4 ps of hold slack at FF.
FLOW_ECO_SKEW_EARLY = off
FLOW_ECO_SKEW_SLEW = 70
FLOW_ECO_SKEW_SETUP_MIN = 25
# hold on the detailed routes: off, so that hold is repaired only as above; the memory tap trial gives
# the flow's margin of 10 ps (runs/memory_taps.rst)
FLOW_ECO_HOLD_MARGIN = off
# queue memories whose clock arrives more than 30 ps after the registers' mean at SS get a larger
# buffer at their clock pin (top_eco.tcl)
FLOW_ECO_MEMORY_LATE = 30
flow_eco_results = $(FLOW_BUILD)/vmu_top/results/asap7/vmu_top/$(FLOW_ECO_VARIANT)
flow_eco_make = $(call flow_make,vmu_top) FLOW_VARIANT=$(FLOW_ECO_VARIANT) ECO_FROM=$(FLOW_ECO_FROM) \
  ECO_SLEW_MARGIN=$(FLOW_ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(FLOW_ECO_CAP_MARGIN) \
  ECO_CLOCK_BUFFERS='$(FLOW_ECO_CLOCK_BUFFERS)' ECO_SKEW_EARLY=$(FLOW_ECO_SKEW_EARLY) \
  ECO_SKEW_SLEW=$(FLOW_ECO_SKEW_SLEW) ECO_SKEW_SETUP_MIN=$(FLOW_ECO_SKEW_SETUP_MIN) \
  ECO_HOLD_MARGIN=$(FLOW_ECO_HOLD_MARGIN) ECO_MEMORY_LATE=$(FLOW_ECO_MEMORY_LATE)

$(call flow_stamps,vmu_top)/eco.md5: $(call flow_results,vmu_top)/6_final.odb $(FLOW_SCRIPT_DIR)/top_eco.tcl \
    $(FLOW_SCRIPT_DIR)/corner_modes.tcl $(FLOW_SCRIPT_DIR)/clock_nets.tcl $(call flow_stamps,vmu_top)/settings.final FLOW_FORCE
	@echo "$(FLOW_ECO_FROM) $(FLOW_ECO_SLEW_MARGIN) $(FLOW_ECO_CAP_MARGIN) $(FLOW_ECO_CLOCK_BUFFERS)" \
	  "$(FLOW_ECO_SKEW_EARLY) $(FLOW_ECO_SKEW_SLEW) $(FLOW_ECO_SKEW_SETUP_MIN) $(FLOW_ECO_MEMORY_LATE)" \
	  $(if $(filter-out off,$(FLOW_ECO_HOLD_MARGIN)),"hold $(FLOW_ECO_HOLD_MARGIN)") | \
	  md5sum - $(filter-out FLOW_FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(flow_eco_results)/6_final.odb: $(call flow_stamps,vmu_top)/eco.md5
	mkdir -p $(@D)
	$(flow_eco_make) RUN_LOG_NAME_STEM=7_eco run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/top_eco.tcl
	$(flow_eco_make) do-6_final.sdc do-6_report

$(flow_eco_results)/6_final.gds: $(flow_eco_results)/6_final.odb $(FLOW_GDS_DEPS_vmu_top)
	$(flow_eco_make) ADDITIONAL_GDS='$(FLOW_GDS_DEPS_vmu_top)' do-gds

.PHONY: flow-vmu_top-eco
flow-vmu_top-eco: $(flow_eco_results)/6_final.gds

# cells, cell area and scan wiring of a level's final layout
define flow_figures
$(FLOW_BUILD)/$(1)/figures.rpt: $(2)/6_final.odb $(FLOW_SCRIPT_DIR)/layout_figures.tcl $(FLOW_SCRIPT_DIR)/scan_order.tcl
	FIGURES_STAGE=6_final FIGURES_REPORT=$$@ FIGURES_TREE_TABLE=$(or $(FIGURES_TREE_TABLE_$(1)),$(FLOW_BUILD)/$(1)/objects/asap7/$(1)/base/scan_order.tsv) \
	  $(3) RUN_LOG_NAME_STEM=figures run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/layout_figures.tcl \
	  > $(FLOW_BUILD)/$(1)/figures.log
	cat $$@

.PHONY: flow-$(1)-figures
flow-$(1)-figures: $(FLOW_BUILD)/$(1)/figures.rpt
endef
$(eval $(call flow_figures,vmu_bank,$(call flow_results,vmu_bank),$(call flow_make,vmu_bank)))
$(eval $(call flow_figures,vmu_top,$(flow_eco_results),$(flow_eco_make)))

# hold buffers of a level's final layout by the class of the paths that they delay: the bank's routed
# layout, and the top's after its ECO stage
define flow_hold_classes
$(FLOW_BUILD)/$(1)/hold_classes.rpt: $(2)/6_final.odb $(FLOW_SCRIPT_DIR)/hold_classes.tcl $(FLOW_SCRIPT_DIR)/corner_modes.tcl
	HOLD_STAGE=6_final HOLD_REPORT=$$@ $(3) RUN_LOG_NAME_STEM=hold_classes run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/hold_classes.tcl \
	  > $(FLOW_BUILD)/$(1)/hold_classes.log
	head -8 $$@

.PHONY: flow-$(1)-hold-classes
flow-$(1)-hold-classes: $(FLOW_BUILD)/$(1)/hold_classes.rpt
endef
$(eval $(call flow_hold_classes,vmu_bank,$(call flow_results,vmu_bank),$(call flow_make,vmu_bank)))
$(eval $(call flow_hold_classes,vmu_top,$(flow_eco_results),$(flow_eco_make)))

# the same count at the tree stage and at global routing, where the scan order is judged before
# detailed routing
define flow_hold_classes_stage
$(FLOW_BUILD)/$(1)/hold_classes_$(2).rpt: $(call flow_results,$(1))/$(2).odb $(FLOW_SCRIPT_DIR)/hold_classes.tcl \
    $(FLOW_SCRIPT_DIR)/corner_modes.tcl
	HOLD_STAGE=$(2) HOLD_REPORT=$$@ $(call flow_make,$(1)) RUN_LOG_NAME_STEM=hold_classes_$(2) run \
	  RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/hold_classes.tcl > $(FLOW_BUILD)/$(1)/hold_classes_$(2).log
	head -8 $$@

.PHONY: flow-$(1)-hold-classes-$(2)
flow-$(1)-hold-classes-$(2): $(FLOW_BUILD)/$(1)/hold_classes_$(2).rpt
endef
$(foreach level,vmu_bank vmu_top,$(foreach stage,4_cts 5_1_grt,$(eval $(call flow_hold_classes_stage,$(level),$(stage)))))

# pictures and reports of a placed level
flow_images = cd $(FLOW_BUILD)/$(1) && QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_BUILD)/$(1)/placed.def \
  IMAGE_STEM=$(FLOW_BUILD)/$(1)/placed IMAGE_CONGESTION=$(FLOW_BUILD)/$(1)/congestion.rpt \
  $(call flow_make,$(1)) OPENROAD_EXE=$(FLOW_VIEWER) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/save_images.tcl
FLOW_VIEWER ?= openroad

.PHONY: flow-vmu_bank-images flow-vmu_top-images
flow-vmu_bank-images: $(FLOW_BUILD)/vmu_bank/placed.def
	$(call flow_images,vmu_bank)
flow-vmu_top-images: $(FLOW_BUILD)/vmu_top/placed.def
	$(call flow_images,vmu_top)

# the picture of a routed level in the run records, drawn from its final DEF
define flow_picture
$(FLOW_ROOT)/runs/images/$(1).png: $(call flow_results,$(1))/6_final.odb $(FLOW_SCRIPT_DIR)/save_images.tcl
	cd $(FLOW_BUILD)/$(1) && QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(call flow_results,$(1))/6_final.def \
	  IMAGE_STEM=$(FLOW_BUILD)/$(1)/final IMAGE_WIDTH=640 IMAGE_CONGESTION=none \
	  $(call flow_make,$(1)) OPENROAD_EXE=$(FLOW_VIEWER) RUN_LOG_NAME_STEM=picture run \
	  RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/save_images.tcl > /dev/null
	mkdir -p $$(@D)
	cp $(FLOW_BUILD)/$(1)/final.layout.png $$@

.PHONY: flow-$(1)-picture
flow-$(1)-picture: $(FLOW_ROOT)/runs/images/$(1).png
endef
$(foreach level,vmu_bank vmu_top,$(eval $(call flow_picture,$(level))))

flow_report = PLACE_REPORT=$(FLOW_BUILD)/$(1)/place_report.txt PLACE_CONGESTION=$(FLOW_BUILD)/$(1)/congestion.rpt \
  PLACE_GUIDES=$(FLOW_BUILD)/$(1)/place.guide $(call flow_make,$(1)) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/place_report.tcl

.PHONY: flow-vmu_bank-report flow-vmu_top-report
flow-vmu_bank-report: $(FLOW_BUILD)/vmu_bank/placed.def
	$(call flow_report,vmu_bank)
flow-vmu_top-report: $(FLOW_BUILD)/vmu_top/placed.def
	$(call flow_report,vmu_top)

# floorplan and scan targets of a placed level, and the checker seen to fail on a bad bank
FLOW_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
FLOW_CELL_LEFS = $(foreach vt,R L SL,$(FLOW_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOW_CHECK_LEFS_vmu_bank = $(FLOW_CELL_LEFS) $(addprefix $(FLOW_LEF_DIR)/,fakeram_256x128.lef fakeram7_64x28.lef fakeregfile_32x46.lef)
FLOW_CHECK_LEFS_vmu_top = $(FLOW_CELL_LEFS) $(addprefix $(FLOW_LEF_DIR)/,fakeregfile_128x64.lef fakeregfile_64x64.lef) \
  $(FLOW_BANK_LEF)
FLOW_CASES = $(FLOW_ROOT)/scripts/check_floorplan_cases

.PHONY: check-floorplan-vmu_bank check-floorplan-vmu_top check-floorplan-bad
check-floorplan-vmu_bank: $(FLOW_BUILD)/vmu_bank/placed.def
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --level vmu_bank --placed $< \
	  --floorplan $(call flow_results,vmu_bank)/2_1_floorplan.odb.def \
	  --config $(FLOW_ROOT)/flow/common.mk $(FLOW_ROOT)/flow/vmu_bank/config.mk --lef $(FLOW_CHECK_LEFS_vmu_bank)

check-floorplan-vmu_top: $(FLOW_BUILD)/vmu_top/placed.def
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --level vmu_top --placed $< \
	  --config $(FLOW_ROOT)/flow/common.mk $(FLOW_ROOT)/flow/vmu_top/config.mk --lef $(FLOW_CHECK_LEFS_vmu_top)

check-floorplan-bad:
	mkdir -p $(FLOW_BUILD)
	! python3 $(FLOW_ROOT)/scripts/check_floorplan.py --level vmu_bank --placed $(FLOW_CASES)/bank_bad.def \
	  --floorplan $(FLOW_CASES)/bank_bad_floorplan.def --config $(FLOW_CASES)/bank_bad.mk \
	  --lef $(FLOW_CHECK_LEFS_vmu_bank) > $(FLOW_BUILD)/check_floorplan_bad.log
	for item in utilization "pin side" orientation keep-out layers scan; do \
	  grep -q "^FAIL $$item" $(FLOW_BUILD)/check_floorplan_bad.log || { echo "bad bank passed the $$item check"; exit 1; }; \
	done
	@echo "check_floorplan.py failed the bad bank on every kind of target, as it should"

# continuous integration: the bank through global placement with the flow's own checks, then its floorplan
.PHONY: flow-ci
flow-ci: flow-vmu_bank-place check-floorplan-vmu_bank check-floorplan-bad
