# ============================================================================
# route.tcl          caliban_dsk routing
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/place.tcl
source flow/lib/cts.tcl
source flow/lib/route.tcl

load_stage cts {SS FF}
read_constraints
set clock_layers M6-M7
set_routing_layers -signal M2-M7 -clock $clock_layers
set upper_clock_nets [upper_clock_nets {clk cfg_clk} fakeram_256x128]
run_hook route
pad_wide_cells 6 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

route_globally 0.25

# The port budgets pick their reference register on these wires (see the
# repair after the tree).
set ::clock_tree_built 1
read_constraints
# Hold margin of 5 ps, as after the tree (global-route estimate within
# 6.0 ps of sign-off at 99% of those ends).
repair_on_global_route 5
report_stage_timing global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A few non-leaf clock nets step between adjacent M6 tracks through M5,
# which the clock layer rule counts. They are routed again one by one.
route_in_detail
reroute_clock_strays $upper_clock_nets {M6 M7} M2

check_supplies
save_stage route
