source $::env(GRADE_PARASITICS)

# clock wires are estimated on the lower trunk layer, the more resistive of the two, because the
# router takes both and the tree should not count on the faster one
set_wire_rc -clock -layer $::env(GRADE_CLOCK_TRUNK_MIN)
