# timing view of a block at one corner, and its LEF, for the level that places it. Each corner is
# written in a session of its own with only that corner's libraries: with several loaded, every view
# took the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set cells [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($cells) $::env(GRADE_MACRO_LIBS_$corner)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# the block's own constraints at that corner, without driving cells on the ports: the model would
# count the driving cell into every arc
set ::env(SIGNOFF_CORNER) $corner
set ::env(SDC_IDEAL_DRIVERS) 1
set ::clock_tree_built [expr { [string index $::env(VIEW_STAGE) 0] >= 4 }]
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)

# the functional constraints hold scan_en at 0; the view leaves it free, so that it holds the scan
# arcs too and the level above can time its chains through the block in shift mode
unset_case_analysis [get_ports scan_en]
if { [file exists $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef] } {
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef
} else {
  estimate_parasitics -placement
}

# the model carries the tree's own latency, and the level above gives the source latency
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "SS" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
