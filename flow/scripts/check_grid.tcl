# every supply pin on its net, and each net one connected grid
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { $unconnected != {} } {
  utl::error FLW 940 "[llength $unconnected] unconnected supply pins, first [lrange $unconnected 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
