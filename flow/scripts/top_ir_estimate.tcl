if { [info exists ::env(IR_DB)] } {
  read_db $::env(IR_DB)
} else {
  foreach lef $::env(IR_LEFS) {
    read_lef $lef
  }
  read_def $::env(IR_DEF)
}
set block [ord::get_db_block]

# the solver reads each layer's sheet resistance and each cut's resistance from the technology,
# which the platform leaves at zero: these are its wire resistance per um times the layer's minimum
# width, with M8 and M9 at the 10 ohm per um that the sign-off takes
set tech [ord::get_db_tech]
foreach {layer ohms} {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.400 M9 0.400
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

# each instance's power from the power report, each bank's own figure at the bank, and the
# memories' fixed share on top of their liberty power
set bank_watts [expr { $::env(IR_BANK_MW) * 1e-3 }]
set memory_watts [expr { $::env(IR_MEMORY_MW) * 1e-3 }]
set watts_of [dict create]
set report [open $::env(IR_POWER)]
gets $report
while { [gets $report line] >= 0 } {
  lassign [split $line "\t"] name - - - - watts
  dict set watts_of $name $watts
}
close $report

set total_watts 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if { ![dict exists $watts_of $name] } {
    continue
  }
  set watts [dict get $watts_of $name]
  dict unset watts_of $name
  if { $master eq "vmu_bank" } {
    set watts $bank_watts
  } elseif { [string match fakeregfile_* $master] } {
    set watts [expr { $watts + $memory_watts }]
  }
  if { $watts > 0 } {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total_watts [expr { $total_watts + $watts }]
  }
}
puts [format "power drawn %.1f mW" [expr { $total_watts * 1e3 }]]

# a report from another netlist leaves power undrawn
set missing_watts 0.0
dict for {name watts} $watts_of {
  set missing_watts [expr { $missing_watts + $watts }]
}
if { $missing_watts > 0 } {
  utl::error FLW 965 [format "%d reported instances with %.3f mW are not in the database" \
    [dict size $watts_of] [expr { $missing_watts * 1e3 }]]
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name $::env(IR_NETS) {
  analyze_power_grid -net $net_name -voltage_file $net_name.voltage.csv
}
