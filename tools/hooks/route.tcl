# ============================================================================
# route.tcl          Router commands of the routing stage
# ============================================================================

# Non-leaf clock nets kept to the clock layers in detailed routing too
set_net_routing -layers $::clock_layers [get_nets [lmap net $::upper_clock_nets {$net getName}]]
puts "clock layers: [llength $::upper_clock_nets] non-leaf clock nets held to $::clock_layers"
