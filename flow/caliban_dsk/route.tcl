# ============================================================================
# route.tcl          caliban_dsk routing
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/place.tcl
source flow/lib/cts.tcl
source flow/lib/route.tcl

load_stage cts {SS FF}
set ::clock_tree_built 1
read_constraints
set clock_layers M6-M7
set_routing_layers -signal M2-M7 -clock $clock_layers
set upper_clock_nets [upper_clock_nets {clk cfg_clk} fakeram_256x128]
set detail_route_options {}
run_hook route
pad_wide_cells 6 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

route_globally 0.25
repair_on_global_route 12
report_stage_timing global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The non-leaf clock nets go first and keep to their guides' layers, M6 and
# M7. Routed among the signal nets, a few stepped between adjacent M6 tracks
# through M5 and M4, which the clock layer rule counts.
route_in_detail {*}$detail_route_options

check_supplies
save_stage route
