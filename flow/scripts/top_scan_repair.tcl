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
unset_case_analysis [get_ports scan_en]
