# ============================================================================
# eco.tcl            Router commands of the timing ECO
# ============================================================================

# Non-leaf clock nets kept to the clock layers in detailed routing too
set_net_routing -layers $::clock_layers [get_nets [lmap net $::upper_clock_nets {$net getName}]]
puts "clock layers: [llength $::upper_clock_nets] non-leaf clock nets held to $::clock_layers"

# Setup repair on the routed top stops where a step costs more area than its
# slack is worth at the stock price, 0.9 ps short of the margin on one run
# (RSZ-9933). The last misses of the ECO rounds are worth the area.
set_opt_config -area_per_period 30
