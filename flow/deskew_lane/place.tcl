# ============================================================================
# place.tcl          deskew_lane placement and scan stitching
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/place.tcl

load_stage pdn
read_constraints
set_routing_layers -signal M2-M6 -clock M5-M6
run_hook place

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------

pad_wide_cells 6 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Chains are stitched by location once the cells have places, then placed
# again in the same run so that the new scan wires count.
global_placement -density 0.70 -skip_io
stitch_scan_chains scan_in* scan_out* 8.0

place_design 0.70

report_stage_timing place
report_cell_mix place
report_design_area

check_supplies
save_stage place

report_congestion place
