# the banks take their own models back before the repairs
foreach {name model} $::bank_models {
  replace_cell [get_cells $name] [get_lib_cells $model]
}

source $::env(FLOW_SCRIPTS)/cts_finish.tcl
