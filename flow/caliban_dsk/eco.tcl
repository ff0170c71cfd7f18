# ============================================================================
# eco.tcl            caliban_dsk timing repair on the routed database
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/place.tcl
source flow/lib/cts.tcl
source flow/lib/route.tcl

load_stage route {SS FF}
set ::clock_tree_built 1
read_constraints
set clock_layers M6-M7
set_routing_layers -signal M2-M7 -clock $clock_layers
set upper_clock_nets [upper_clock_nets {clk cfg_clk} fakeram_256x128]
pad_wide_cells 6 1
run_hook eco

# ----------------------------------------------------------------------------
# Repair on the extracted routes, three rounds
# ----------------------------------------------------------------------------

# The last misses after routing are on paths that only the routed wires
# show, so each round reads the extracted parasitics of the routed database,
# repairs and routes the changed nets again. The later rounds catch the
# setup paths that the hold buffers of the round before lengthened once
# routed (slice outputs, 41 ps on one run, and 0.8 ps after two rounds on
# another).
foreach round {1 2 3} {
    set eco_spef [file join $build_dir eco_input_$round.spef]
    extract_wires $eco_spef
    read_spef $eco_spef
    report_stage_timing eco_before_$round

    global_route -start_incremental
    repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_remap
    # Sign-off read hold at the member inputs 17 ps below this stage's own
    # figure on the first ECO run, so the margin is 20 ps.
    repair_timing -hold -hold_margin 20
    detailed_placement
    check_placement
    global_route -end_incremental
    route_in_detail
}
reroute_clock_strays $upper_clock_nets {M6 M7} M2

check_supplies
save_stage eco
