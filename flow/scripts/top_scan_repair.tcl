source $::env(FLOW_SCRIPTS)/corner_modes.tcl

# scan_en is constant in both modes of the constraints, so the timer sees no slew on the scan enable
# tree, the scan outputs and the banks' scan pins, and no repair reaches them; the sign-off measures
# their slew all the same. The case analysis is lifted through the repairs of global routing, so that
# they buffer these nets like any other and the shift paths get their hold repair too.
set ::scan_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^(scan_en_buffer_|scan_out_)} [$inst getName]] } {
    lappend ::scan_cells [$inst getName]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" } {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
}

# the nets of the other constant ports (test_mode) get an electrical repair of their own on a first
# global route, with the case analysis lifted for that repair alone, since the sign-off measures
# their slew too. Lifted through timing repair as well, it would open the reset bypass paths.
set stream [open $::env(RESULTS_DIR)/4_cts.sdc]
set held {}
foreach line [split [read $stream] \n] {
  if { [regexp {^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> value ports] } {
    lappend held $value [string trim $ports]
  }
}
close $stream
set_dont_use $::env(DONT_USE_CELLS)
in_corner_modes { set_propagated_clock [all_clocks] }
global_route -congestion_iterations 30
estimate_parasitics -global_routing
foreach {value ports} $held {
  in_corner_modes { unset_case_analysis [get_ports $ports] }
}
repair_design_helper
foreach {value ports} $held {
  in_corner_modes { set_case_analysis $value [get_ports $ports] }
}
detailed_placement
in_corner_modes { unset_case_analysis [get_ports scan_en] }
source $::env(FLOW_SCRIPTS)/grt_hold_option.tcl
