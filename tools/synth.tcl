# gatesyn script: gatesyn tools/synth.tcl LEVEL OUT_DIR [BANK_LIB]
lassign $argv level out bank_lib
set root [file normalize [file join [file dirname [info script]] ..]]
set grade [expr {[info exists env(GRADE_DIR)] ? $env(GRADE_DIR) : "$root/build/grade"}]
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]
file mkdir $out
set_thread_count $threads

# libraries at the slow corner, memories last
foreach vt {LVT RVT SLVT} {
  foreach part {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $grade/lib/asap7sc7p5t_[format $part $vt]
  }
}
set memories(vmu_bank) {fakeram_256x128 fakeram7_64x28 fakeregfile_32x46}
set memories(vmu_top) {fakeregfile_128x64 fakeregfile_64x64}
foreach memory $memories($level) {
  read_liberty $grade/lib/${memory}_SS.lib
}
if {$level eq "vmu_top" && $bank_lib ne ""} {
  read_liberty $bank_lib
}

# cells left out: the platform's hard-to-route sizes, scan flops (swapped in after the floorplan),
# flops with no scan twin, and clock gates other than the wrapper's
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# registers stay as written, so that the sign-off's register-by-register checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources: the package first, the memory models never
set sources [list $root/rtl/vmu_pkg.sv]
foreach file [lsort [glob $root/rtl/*.sv]] {
  if {[file tail $file] ne "vmu_pkg.sv"} { lappend sources $file }
}
if {$level eq "vmu_top"} {
  set_reset_inputs {rst_n preset_n}
  read_rtl -top vmu_top -blackbox vmu_bank $sources
} else {
  set_reset_inputs {rst_n}
  read_rtl -top vmu_bank $sources
}

read_sdc -read_dir /opt/signoff -read_dir [file normalize $grade] $root/constraints/$level.sdc
synthesize -stages $out/stages
write_netlist $out/synth.v

# reports
report_checks -path_count 5
report_wns
report_tns
report_design_area
report_cell_usage

# cell count and threshold mix of the netlist
set counts [dict create]
set netlist [open $out/synth.v]
foreach line [split [read $netlist] "\n"] {
  if {[regexp {^\s+(\w+)\s+\S+\s+\($} $line -> cell]} { dict incr counts $cell }
}
close $netlist
set total 0
set kinds [dict create L 0 R 0 SL 0 buffers 0 ties 0 flops 0 gates 0 macros 0]
dict for {cell count} $counts {
  if {[regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} $cell -> base vt]} {
    incr total $count
    dict incr kinds $vt $count
    if {[string match BUF* $base]} { dict incr kinds buffers $count }
    if {[string match TIE* $base]} { dict incr kinds ties $count }
    if {[regexp {^(DFF|SDF)} $base]} { dict incr kinds flops $count }
    if {[string match ICG* $base]} { dict incr kinds gates $count }
  } else {
    dict incr kinds macros $count
  }
}
set report [open $out/cells.rpt w]
puts $report [format "%-28s %8d" "cells" $total]
puts $report [format "%-28s %8d" "cells without buffers, ties" [expr {$total - [dict get $kinds buffers] - [dict get $kinds ties]}]]
puts $report [format "%-28s %8d" "flip-flops" [dict get $kinds flops]]
puts $report [format "%-28s %8d" "clock gates" [dict get $kinds gates]]
puts $report [format "%-28s %8d" "macros and blocks" [dict get $kinds macros]]
foreach {vt name} {L LVT R RVT SL SLVT} {
  set share [expr {$total ? 100.0 * [dict get $kinds $vt] / $total : 0.0}]
  puts $report [format "%-28s %8d %6.1f%%" $name [dict get $kinds $vt] $share]
}
puts $report ""
foreach cell [lsort [dict keys $counts]] {
  puts $report [format "%-28s %8d" $cell [dict get $counts $cell]]
}
close $report
