# ============================================================================
# route.tcl          Router commands of the routing stage
# ============================================================================

# Non-leaf clock nets kept to the clock layers in detailed routing too
set_net_routing -layers $::clock_layers [get_nets [lmap net $::upper_clock_nets {$net getName}]]
puts "clock layers: [llength $::upper_clock_nets] non-leaf clock nets held to $::clock_layers"

# The top's detailed route takes the non-leaf clock nets first, and with
# timing left out of it they keep to the layers of their guides. With
# timing, the router stepped 4 of them between adjacent M6 tracks through
# M5 and M4.
set ::detail_route_options [list -no_timing -first_nets [lmap net $::upper_clock_nets {$net getName}]]
