include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = vmu_top
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/vmu_top/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/vmu_top.sdc
export FLOW_SDC = $(SDC_FILE)

# the bank enters by the views of its routed layout once its flow has written them, until then by
# those of its placement; the queues are the kit's register files
BANK_ROUTED_VIEWS = $(PROJECT_ROOT)/build/flow/vmu_bank/views
export BANK_VIEWS ?= $(if $(wildcard $(BANK_ROUTED_VIEWS)/vmu_bank.lef),$(BANK_ROUTED_VIEWS),$(PROJECT_ROOT)/build/flow/vmu_bank/abstract)
BANK_LIB_SS = $(BANK_VIEWS)/vmu_bank_SS.lib
BANK_LIB_FF = $(BANK_VIEWS)/vmu_bank_FF.lib
export ADDITIONAL_LEFS = $(BANK_VIEWS)/vmu_bank.lef \
                         $(MACRO_LEF_DIR)/fakeregfile_128x64.lef \
                         $(MACRO_LEF_DIR)/fakeregfile_64x64.lef

# graded libraries: tightened cells and scaled memories, trunk layers for clock wires
include $(GRADE_DIR)/vmu_top/grade.mk
export LIB_DIR = $(GRADE_LIB_DIR)
export GRADE_DERATE_FF GRADE_DERATE_SS
export ADDITIONAL_LIBS = $(GRADE_MACRO_LIBS_SS) $(BANK_LIB_SS)
export LAYER_PARASITICS_FILE = $(GRADE_PARASITICS)

# corners: setup at SS, hold at FF, each with the memories' and the bank's views, and from the clock
# tree on each with its own derates
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(GRADE_MACRO_LIBS_SS) $(BANK_LIB_SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(GRADE_MACRO_LIBS_FF) $(BANK_LIB_FF)

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_notch.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_grid.tcl

# routing layers: M8 and M9 carry only power, and clock wires keep to the trunk layers M6 and M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = $(GRADE_CLOCK_TRUNK_MIN)
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_checks.tcl
export PLACE_DENSITY = 0.60
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_release_density.tcl

# clock tree: LVT buffers on a tree of bounded skew that balances the top's registers against the
# latency inside the banks, the queue memories hung on it afterwards, and timing repaired once the
# port budgets follow the tree. The trunks get no non-default rule: at double spacing the router
# could not keep them beside the straps on M6 and M7 and took M4 and M5 between the buffers behind
# the clock gates. No two cells of the tree stand more than 70 um apart: with the tree's own spacing
# the trunk to the far bank ran 114 um between two buffers and reached 77.9 ps at SS by the
# sign-off's extraction, over the specification's 75 ps. At 70 um every clock net stays under
# 70 ps, and at 60 um the added stages took the insertion delay past 590 ps. Leaf clusters span up to
# 60 um: on the placement that the bank's re-stitched views gave, the builder's own clusters made a
# tree of 1,858 buffers and 19 levels whose queue memories reached 660 ps at SS.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 60 -repair_clock_nets -max_skew 40 \
  -distance_between_buffers 70 \
  -apply_ndr none -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# scan chains stitched again along the tree before the first hold repair (scan_order.tcl): a hop
# between leaf groups may have its capture clock up to SCAN_ORDER_SKEW ps after its launch clock at
# FF, by the tree's estimate, and runs over at most SCAN_ORDER_HOP um where the order allows
export SCAN_ORDER_SKEW = 2
export SCAN_ORDER_HOP = 100
export SCAN_ORDER_SCRIPT = $(FLOW_SCRIPTS)/scan_order.py
# no chain starts or ends on a synchronizer's first stage
export SCAN_ORDER_AVOID = *sync.stage1*
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_finish.tcl
# the corner turn's fill and copy rows share each row's clock net (cts_finish.tcl)
export CTS_GATE_PAIRS = u_segment.u_turn.g_fill u_segment.u_turn.g_copy
export CTS_MEMORY_DRIVER = BUFx12f_ASAP7_75t_L
export CTS_MEMORY_BUFFER = BUFx6f_ASAP7_75t_L
export CTS_BANK_LATENCY_CORRECTION = 35
export BANK_LIB_SS BANK_LIB_FF

# global routing: the scan nets are repaired with the rest
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_scan_repair.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_scan_restore.tcl

# repair margins in ps, the hold margin as the specification derives it
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# slew and capacitance margins in percent of the limits, because extraction of the routed layout
# read a data net's slew 4% above the estimate of global routing
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# the queues are register files with no layout; the banks' layout comes from their own flow, and the
# stream step alone is given it, so that a new bank layout does not rerun the top's stages
export GDS_ALLOW_EMPTY = fake.*

# final report: M8 and M9 get their resistance, and each corner its own read of the extracted parasitics
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_corners.tcl
