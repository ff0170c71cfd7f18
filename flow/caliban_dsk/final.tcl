# ============================================================================
# final.tcl          caliban_dsk timing on extracted wires and hand-off files
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/place.tcl
source flow/lib/cts.tcl
source flow/lib/route.tcl

load_stage eco {SS FF}

fill_rows
check_supplies

# The database is written before extraction, which drops the router's
# patches. The top's parasitics come from the open extractor on a DEF of it,
# as in the ECO rounds.
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} [file join $build_dir final.v]
save_stage final

extract_wires_open [file join $build_dir final.spef]
read_spef [file join $build_dir final.spef]
set ::clock_tree_built 1
read_constraints
report_stage_timing final
report_clock_stage final
