# ----------------------------------------------------------------------
# trunk_layers.tcl
# Router hook: clock trunk nets on M6 and M7
# ----------------------------------------------------------------------

# laypnr's set_net_routing holds a net to a layer range in global and
# detailed routing and in repairs, and buffers that repairs add take the
# range over. Pin access may leave it.
set trunk_names {}
foreach net [trunk_nets] {
    lappend trunk_names [$net getName]
}
if {[llength $trunk_names] == 0} {
    error "trunk_layers: no clock trunk net found"
}
set_net_routing -layers M6-M7 [get_nets $trunk_names]
puts "trunk_layers: [llength $trunk_names] clock trunk nets held to M6 and M7"
