set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# timing corner, for the derates
set corner SS
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::env(CORNER)]} {
  set corner [string map {WC SS TC TT BC FF} $::env(CORNER)]
}
set grade build/grade
if {[info exists ::env(GRADE_DIR)]} { set grade $::env(GRADE_DIR) }

# clk and pclk
set clk_period 1250
set pclk_period 10000
if {$mode eq "shift"} { set clk_period 10000 }
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 40 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]
set_max_transition 75 -clock_path [get_clocks {clk pclk}]
if {$::clock_tree_built} { set_propagated_clock [get_clocks {clk pclk}] }

# design rules
set_max_transition 150 [current_design]
source $grade/vmu_top/derate_$corner.tcl

# test pins
if {$mode eq "shift"} {
  # shift mode: every clock gate is held open and every flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # shift mode: the reset synchronizers are bypassed, so both resets come straight from their pins
  set_case_analysis 1 [get_ports test_mode]
  # shift mode: the tester holds both resets released while the chains shift
  set_case_analysis 1 [get_ports {rst_n preset_n}]
} else {
  # functional mode: scan is off and the clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: both resets pass their synchronizers
  set_case_analysis 0 [get_ports test_mode]
}

# command
set command_in [get_ports {cmd_valid cmd_data*}]
set command_out [get_ports cmd_ready]

# lanes
set lane_in [get_ports {lane_ld_ready lane_st_valid lane_st_data*}]
set lane_out [get_ports {lane_ld_valid lane_ld_data* lane_ld_last lane_ld_error lane_st_ready}]

# axi
set axi_in [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast axi_awready axi_wready
  axi_bvalid axi_bid* axi_bresp*}]
set axi_out [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_rready
  axi_awvalid axi_awaddr* axi_awid* axi_awlen* axi_awsize* axi_awburst* axi_wvalid axi_wdata* axi_wstrb* axi_wlast
  axi_bready}]

# apb
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]

# resets and scan
set core_reset [get_ports rst_n]
set apb_reset [get_ports preset_n]
# chain 3 holds the APB domain's flops, so its ports are timed against pclk
set scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
  scan_in[9] scan_in[10] scan_in[11]}]
set scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set scan_apb_in [get_ports {scan_in[3]}]
set scan_apb_out [get_ports {scan_out[3]}]

# drivers and loads
set core_in [concat $command_in $lane_in $axi_in $scan_in]
set core_out [concat $command_out $lane_out $axi_out $scan_out]
set apb_side_in [concat $apb_in $scan_apb_in]
set apb_side_out [concat $apb_out $scan_apb_out]
if {![info exists ::env(SDC_IDEAL_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat [get_ports {clk pclk}] $core_in $apb_side_in $core_reset $apb_reset]
}
set_load 10 [concat $core_out $apb_side_out]

# port budgets, against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
if {$mode eq "shift"} {
  set_input_delay {*}$core_outside -max [expr {$clk_period / 2}] $core_in
  set_output_delay {*}$core_outside -max [expr {$clk_period / 2}] $core_out
  set_input_delay {*}$apb_outside -max [expr {$pclk_period / 2}] $apb_side_in
  set_output_delay {*}$apb_outside -max [expr {$pclk_period / 2}] $apb_side_out
} else {
  set_input_delay {*}$core_outside -max 560 $command_in
  set_output_delay {*}$core_outside -max 560 $command_out
  set_input_delay {*}$core_outside -max 440 $lane_in
  set_output_delay {*}$core_outside -max 440 $lane_out
  set_input_delay {*}$core_outside -max 625 $axi_in
  set_output_delay {*}$core_outside -max 625 $axi_out
  set_input_delay {*}$apb_outside -max 5000 $apb_in
  set_output_delay {*}$apb_outside -max 5000 $apb_out
  set_input_delay {*}$core_outside -max [expr {$clk_period / 2}] $scan_in
  set_output_delay {*}$core_outside -max [expr {$clk_period / 2}] $scan_out
  set_input_delay {*}$apb_outside -max [expr {$pclk_period / 2}] $scan_apb_in
  set_output_delay {*}$apb_outside -max [expr {$pclk_period / 2}] $scan_apb_out
}
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -min 0 $core_out
set_input_delay {*}$apb_outside -min 0 $apb_side_in
set_output_delay {*}$apb_outside -min 0 $apb_side_out

# resets and crossings between clk and pclk
if {$mode ne "shift"} {
  # each reset pin is an asynchronous input that reaches nothing but the first flop of its own
  # domain's two-flop synchronizer, whose second flop resolves a capture at either edge. The input
  # delay only gives the pin an arrival: the path is bounded to one core period instead of being
  # timed against the clock, and has no hold check
  set core_reset_first [get_cells {u_rst_sync.stage1*}]
  set apb_reset_first [get_cells {u_preset_sync.stage1*}]
  set_input_delay {*}$core_outside -max 250 $core_reset
  set_input_delay {*}$core_outside -min 0 $core_reset
  set_input_delay {*}$apb_outside -max 250 $apb_reset
  set_input_delay {*}$apb_outside -min 0 $apb_reset
  set_max_delay -ignore_clock_latency 1250 -from $core_reset -to $core_reset_first
  set_false_path -hold -from $core_reset -to $core_reset_first
  set_max_delay -ignore_clock_latency 1250 -from $apb_reset -to $apb_reset_first
  set_false_path -hold -from $apb_reset -to $apb_reset_first
}

# configuration and status cross by request-acknowledge handshakes through two-flop synchronizers,
# so each path is bounded to one core period, and hold against an unrelated clock means nothing; in
# shift the two clocks stay unrelated and these paths carry no data, because every flop takes its scan input
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
