# ============================================================================
# route.tcl          Global and detailed routing, fill and extraction
# ============================================================================

# ----------------------------------------------------------------------------
# Global route and repair on its wires
# ----------------------------------------------------------------------------

proc route_globally {adjustment} {
    set_global_routing_layer_adjustment M2-M7 $adjustment
    global_route -congestion_iterations 50 -verbose \
        -congestion_report_file [file join $::report_dir global_route.congestion.rpt]
    estimate_parasitics -global_routing
}

# Setup and hold repair on global-route parasitics, then the changed nets
# are routed again incrementally. Design repair is left out here: on the
# top's routes it buffered every net over the partitions for sharper edges,
# which no limit asks for, and doubled the cell count.
proc repair_on_global_route {hold_margin} {
    global_route -start_incremental
    repair_timing -setup -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file [file join $::report_dir global_route_incremental.congestion.rpt]
    estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

proc route_in_detail {args} {
    detailed_route -output_drc [file join $::report_dir route.drc.rpt] -verbose 1 {*}$args
    set violations [detailed_route_num_drvs]
    puts "router violations: $violations"
    return $violations
}

# ----------------------------------------------------------------------------
# Fill and extraction
# ----------------------------------------------------------------------------

# Fill of both flavours, since the clock gates are RVT cells and the filler
# must match the implant beside them.
proc fill_rows {} {
    set fill {}
    foreach flavour {L R} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement $fill
    check_placement
    global_connect
}

# Parasitics by the kit's extraction rules, one corner for both, since the
# kit has one set of rules.
proc extract_wires {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    write_spef $spef
}
