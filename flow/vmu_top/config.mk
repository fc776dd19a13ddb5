include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = vmu_top
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/vmu_top/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/vmu_top.sdc
export FLOW_SDC = $(SDC_FILE)

# the bank enters as its abstract; the queues are the kit's register files
export BANK_ABSTRACT ?= $(PROJECT_ROOT)/build/flow/vmu_bank/abstract
export ADDITIONAL_LEFS = $(BANK_ABSTRACT)/vmu_bank.lef \
                         $(MACRO_LEF_DIR)/fakeregfile_128x64.lef \
                         $(MACRO_LEF_DIR)/fakeregfile_64x64.lef

# graded libraries: tightened cells and scaled memories at SS, trunk layers for clock wires
include $(GRADE_DIR)/vmu_top/grade.mk
export LIB_DIR = $(GRADE_LIB_DIR)
export ADDITIONAL_LIBS = $(GRADE_MACRO_LIBS_SS) $(BANK_ABSTRACT)/vmu_bank_SS.lib
export LAYER_PARASITICS_FILE = $(GRADE_PARASITICS)

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_notch.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_grid.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_layer_rc.tcl

# routing layers: M8 and M9 carry only power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_checks.tcl
export PLACE_DENSITY = 0.60
