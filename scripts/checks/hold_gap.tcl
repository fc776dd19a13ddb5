set reading $::env(GAP_READING)
set corner $::env(GAP_CORNER)
set mode $::env(GAP_MODE)
set grade $::env(GRADE_DIR)
set banks $::env(GAP_BANKS)
if {$reading ni {views flat}} { error "GAP_READING is '$reading', not views or flat" }

# cells and the memories' scaled views of this corner
foreach lib [lsort [glob $grade/lib/asap7sc7p5t_*_${corner}_nldm_*]] { read_liberty $lib }
foreach lib [lsort [glob $grade/lib/fake*_${corner}.lib]] { read_liberty $lib }

# the banks as their routed view, or as their routed netlist with its parasitics in each instance
if {$reading eq "views"} {
  read_liberty $::env(GAP_BANK_VIEW)
} else {
  read_verilog $::env(GAP_BANK_NETLIST)
}
read_verilog $::env(GAP_TOP_NETLIST)
link_design vmu_top
if {$reading eq "flat"} {
  foreach bank $banks { read_spef -path $bank $::env(GAP_BANK_SPEF) }
}
read_spef $::env(GAP_TOP_SPEF)

# constraints as sign-off reads them, clocks propagated
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
read_sdc $::env(GAP_SDC)

# the top's constraints name only its own memories, so the banks' memories take the bank's derates
if {$reading eq "flat"} { source $grade/vmu_bank/derate_$corner.tcl }

# port loads set after the parasitics are timed only once these are read again
read_spef $::env(GAP_TOP_SPEF)

# loaded drivers without parasitics. An unconnected output pin has no net, which the timer gives as NULL.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin ne "" && ($net in {"" NULL} || ([llength [get_pins -quiet -of_objects $net]] == 1
      && ![llength [get_ports -quiet -of_objects $net]]))} continue
  lappend unannotated $name
}

# start and end cells, and pins inside a bank
proc master {pin} {
  if {[$pin is_top_level_port]} { return PORT }
  return [get_property [$pin instance] ref_name]
}

proc inside_bank {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  set instance [get_full_name [$pin instance]]
  foreach bank $::banks {
    if {[string match $bank/* $instance]} { return 1 }
  }
  return 0
}

proc row {table path end} {
  set start [get_property $path startpoint]
  puts $table [join [list [get_full_name $end] [format %.3f [get_property $path slack]] [get_full_name $start] \
    [master $start] [master $end]] \t]
}

set table [open $::env(GAP_OUT).part w]
puts $table "# reading $reading"
puts $table "# corner $corner"
puts $table "# mode $mode"
puts $table "# unannotated [llength $unannotated]"
foreach name [lrange $unannotated 0 4] { puts $table "# unannotated_driver $name" }
puts $table "# endpoint\tslack_ps\tstartpoint\tstart_master\tend_master"

# worst hold path to every endpoint outside the banks, ports and bank pins included
set rows 0
set paths [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
  set end [get_property $path endpoint]
  if {[inside_bank $end]} continue
  row $table $path $end
  incr rows
}
puts "hold_gap: $rows endpoints outside the banks of [llength $paths]"

# In the flat reading a bank pin is no endpoint, so its check is the worst hold path that enters the
# bank through that pin and ends inside it, which is what the view's hold arc at the pin stands for.
if {$reading eq "flat"} {
  set bank_rows 0
  foreach bank $banks {
    foreach pin [get_pins -of_objects [get_cells $bank] -filter "direction == input"] {
      foreach path [find_timing_paths -path_delay min -through $pin -group_path_count 8 -endpoint_path_count 1] {
        if {[inside_bank [get_property $path endpoint]]} {
          row $table $path $pin
          incr bank_rows
          break
        }
      }
    }
  }
  puts "hold_gap: $bank_rows bank pins with a hold path into their bank"
  incr rows $bank_rows
}

puts $table "# complete $rows"
close $table
file rename -force $::env(GAP_OUT).part $::env(GAP_OUT)
