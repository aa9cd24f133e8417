# ----------------------------------------------------------------------
# path_groups_unclaimed.tcl    Ring node group without its control registers
# ----------------------------------------------------------------------

group "ring node" to pins {u_ring_node.in_data[*]*/D}
