export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export GRADE_DIR ?= $(PROJECT_ROOT)/build/grade
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# floorplan targets shared by both levels
export FLOOR_UTILIZATION = 54
export FLOOR_MARGIN = 1.08
export ARM_CHANNEL = 10
export BAND_HEIGHT = 50
export TOP_ASPECT = 1.5

# macros
export MACRO_LEF_DIR = $(PLATFORM_DIR)/lef
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree: the flow aims clock edges at 65 ps at SS, under the specification's 75 ps that the
# constraints and the sign-off keep, because the sign-off's extraction can read an edge slower than
# the flow's
export CTS_CLOCK_SLEW = 65
