source $::env(FLOW_SCRIPTS)/scan_enable_tree.tcl
source $::env(FLOW_SCRIPTS)/clock_gate_copies.tcl

copy_clock_gates $::env(CTS_GATE_REGISTERS)

# the scan enable tree is built again from the legal placement: built when the chains were stitched,
# its leaves spread over up to 65 um once global placement had moved the flops, and their edges took
# 225 ps at SS
set vt [lindex [split [[[[ord::get_db_block] findInst scan_en_buffer_0_0] getMaster] getName] _] end]
foreach object [build_scan_enable_tree $vt] {
  $object setDoNotTouch 1
}
global_connect

source $::env(FLOW_SCRIPTS)/cts_detach_memories.tcl

# the tree aims under the specification's limit on clock nets, which the constraints set, because
# the sign-off's extraction can read a clock edge slower than the flow's
set_max_transition $::env(CTS_CLOCK_SLEW) -clock_path [all_clocks]
