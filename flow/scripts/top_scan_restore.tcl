# functional mode again, and the scan cells that the repairs kept stay as they are
in_corner_modes { set_case_analysis 0 [get_ports scan_en] }
foreach name $::scan_cells {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst != "NULL" } {
    $inst setDoNotTouch 1
  }
}
