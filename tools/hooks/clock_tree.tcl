# The flow builds every level of the trees itself. The router's tree builder
# keeps them as they stand (-keep_tree) and only propagates the clocks,
# because below the taps it added two levels and 70 to 110 ps.
set ::env(CTS_ARGS) [list -keep_tree -apply_ndr none]

# The trunk nets keep to M6 and M7, so that the long runs have the low
# resistance that the trunk's delay was planned with.
set_net_routing -layers M6-M7 $::clock_trunk_nets
