# ============================================================================
# views.tcl          caliban_dsk abstract and timing model of one corner
# ============================================================================

source flow/lib/setup.tcl
source flow/abstract.tcl

# One corner a run: with several loaded, every model would take the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set view_dir [file join $build_dir views]
file mkdir $view_dir

read_libraries $corner
read_db [file join $build_dir final.odb]
read_view_constraints [file join $build_dir views.sdc]
read_spef [file join $build_dir final.spef]

write_timing_model -library_name ${block}_$corner -cell_name $block [file join $view_dir ${block}_$corner.lib]

if {$corner eq "SS"} {
    write_verilog [file join $view_dir $block.v]
    save_stage views

    # The chip routes over the block on the reserved M6 tracks of the
    # partition row and the reserved M7 tracks, edge to edge, and nowhere
    # else below M9. Every other part of M1 to M8 is covered, the
    # partitions included, whose own shapes the drawn abstract leaves out.
    # The pins are on M4 (west edge), M5 (north and south edges) and M9,
    # the supply straps, which stay as drawn.
    set reserved [take_reserved_markers]
    set lef [file join $view_dir $block.lef]
    write_abstract_lef -bloat_factor 0 $lef
    cover_obstructions $lef [list M1 0.0 M2 0.0 M3 0.0 M4 0.3 M5 0.3 \
        M6 [list 0.0 y [dict get $reserved M6]] M7 [list 0.0 x [dict get $reserved M7]] M8 0.0]
}
