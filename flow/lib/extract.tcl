# ============================================================================
# extract.tcl        Parasitics of a routed DEF by the open extractor
# ============================================================================

# Run apart from the layout session, on the DEF that it writes (see
# extract_wires_open in route.tcl). Each cut layer takes the platform's
# resistance of one via before extraction, since the technology LEF gives
# the cuts none.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) \
        [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(EXTRACT_CUTS) {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL" || $cut eq ""} { error "extract: no layer $layer" }
    $cut setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF) written"
