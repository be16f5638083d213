# ----------------------------------------------------------------------
# tie_layers.tcl
# Router hook: REVISION tie nets on a low layer range
# ----------------------------------------------------------------------

# laypnr's detailed router plans its own layers and ignores the route
# guides of the database, so set_net_routing holds the nets instead. The
# range is stored with each net in the database, so the ECO rounds that
# read it keep to it as well.
if {[llength $tie_nets] == 0} {
    error "tie_layers: no tie net given"
}
set_net_routing -layers $tie_layers [get_nets $tie_nets]
puts "tie_layers: [llength $tie_nets] REVISION tie nets held to $tie_layers"
