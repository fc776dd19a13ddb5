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
export GRADE_PARASITICS GRADE_CLOCK_TRUNK_MIN GRADE_MACRO_LIBS_SS GRADE_MACRO_LIBS_TT GRADE_MACRO_LIBS_FF GRADE_DERATE_FF GRADE_DERATE_SS
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/clock_parasitics.tcl

# corners: setup at SS, hold at FF, each with the memories' scaled views, and from the clock tree on
# each with its own derates
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(GRADE_MACRO_LIBS_SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(GRADE_MACRO_LIBS_FF)

# floorplan: the core frozen with the RTL at 126.522 x 125.820 um (die 128.712 x 127.980 um)
export BANK_CORE_SIZE = 126.522 125.820
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/bank_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/bank_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/bank_macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/bank_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_grid.tcl

# routing layers: the bank leaves M7 and above to the top, and the clock trunks keep to M5 and M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = $(GRADE_CLOCK_TRUNK_MIN)
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/bank_fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_finish.tcl

# placement
export SCAN_CHAINS = 2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_checks.tcl
export PLACE_DENSITY = 0.60

# clock tree: LVT buffers on a tree of bounded skew, no clock gate over 64 registers, memories hung
# on it afterwards, and timing repaired once the port budgets follow the tree
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export CTS_GATE_REGISTERS = 64
export CTS_MEMORY_DRIVER = BUFx6f_ASAP7_75t_L
export CTS_MEMORY_BUFFER = BUFx6f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1

# scan chains stitched again along the tree before the first hold repair (scan_order.tcl): a hop
# between leaf groups may have its capture clock up to SCAN_ORDER_SKEW ps after its launch clock at
# FF, by the tree's estimate, and runs over at most SCAN_ORDER_HOP um where the order allows
export SCAN_ORDER_SKEW = 2
export SCAN_ORDER_HOP = 100
export SCAN_ORDER_SCRIPT = $(FLOW_SCRIPTS)/scan_order.py
# no chain starts or ends on a synchronizer's first stage
export SCAN_ORDER_AVOID = *sync.stage1*
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl

# repair margins in ps, the hold margin as the specification derives it
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 9

# final report: each corner with its own read of the extracted parasitics
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_corners.tcl

# the replay queue is a register file with no layout
export GDS_ALLOW_EMPTY = fake.*
