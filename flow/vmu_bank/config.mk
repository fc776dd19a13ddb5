include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = vmu_bank
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/vmu_bank/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/vmu_bank.sdc
export FLOW_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(MACRO_LEF_DIR)/fakeram_256x128.lef \
                         $(MACRO_LEF_DIR)/fakeram7_64x28.lef \
                         $(MACRO_LEF_DIR)/fakeregfile_32x46.lef

# graded libraries: tightened cells and scaled memories at SS, trunk layers for clock wires
include $(GRADE_DIR)/vmu_bank/grade.mk
export LIB_DIR = $(GRADE_LIB_DIR)
export ADDITIONAL_LIBS = $(GRADE_MACRO_LIBS_SS)
export LAYER_PARASITICS_FILE = $(GRADE_PARASITICS)

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/bank_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/bank_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/bank_macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/bank_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_grid.tcl

# routing layers: the bank leaves M7 and above to the top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export SCAN_CHAINS = 2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_checks.tcl
export PLACE_DENSITY = 0.60
