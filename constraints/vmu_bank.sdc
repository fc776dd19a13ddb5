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

# clk
set clk_period 1250
if {$mode eq "shift"} { set clk_period 10000 }
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 75 -clock_path [get_clocks clk]
if {$::clock_tree_built} { set_propagated_clock [get_clocks clk] }

# design rules
set_max_transition 150 [current_design]
source $grade/vmu_bank/derate_$corner.tcl

# test pins
if {$mode eq "shift"} {
  # shift mode: every clock gate is held open and every flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # shift mode: the reset comes straight from the pin through the top
  set_case_analysis 1 [get_ports test_mode]
} else {
  # functional mode: scan is off and the clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: the top's reset synchronizers are in use
  set_case_analysis 0 [get_ports test_mode]
}

# requests
set request_in [get_ports {req_valid req_op* req_addr* req_slot* req_strb* req_wdata*}]
set request_out [get_ports {req_credit st_credit probe_done probe_retry free_entries*}]

# returns
set return_in [get_ports ret_credit]
set return_out [get_ports {ret_valid ret_slot* ret_data* ret_error}]

# line fetches and refills
set refill_in [get_ports {fetch_ready refill_valid refill_entry* refill_beat refill_data* refill_error}]
set refill_out [get_ports {fetch_valid fetch_line* fetch_entry* refill_credit}]

# reset and scan
set reset_in [get_ports rst_n]
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]

# drivers and loads
set inputs [concat $request_in $return_in $refill_in $reset_in $scan_in]
set outputs [concat $request_out $return_out $refill_out $scan_out]
if {![info exists ::env(SDC_IDEAL_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat [get_ports clk] $inputs]
}
set_load 10 $outputs

# port budgets, against the mean clock arrival at the bank's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
  set input_budget [expr {$clk_period / 2}]
  set output_budget [expr {$clk_period / 2}]
} else {
  # the top spends up to 500 ps ahead of a bank input (its issue or fetch register, the crossbar and up to two
  # bank widths of wire) and 750 ps behind a bank output (wire and its arbitration before a register)
  set input_budget 500
  set output_budget 750
}
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
