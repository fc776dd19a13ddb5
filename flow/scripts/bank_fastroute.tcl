source $::env(PLATFORM_DIR)/fastroute.tcl

# M6 is the one layer that crosses the memories, where no cell needs its tracks for access, so it
# keeps 90% of its capacity, against 75% on the layers among the cells
set_global_routing_layer_adjustment M6 0.10
