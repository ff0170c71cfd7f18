# ============================================================================
# views.tcl          deskew_lane abstract and timing model of one corner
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

    # Shapes are not grown into one another: merged, they closed the gaps
    # between the M5 pins at the edge, and the top's wires into the pins
    # then broke spacing to the obstruction. M6 keeps its drawn shapes, and
    # its reserved tracks stay open. Every pin is on M5, so M1 to M4 are
    # covered to the edge: with an edge band there, the top's router landed
    # M4 to M5 vias on the north pins beside the partition's own V4 cuts,
    # which the abstract does not show.
    take_reserved_markers
    set lef [file join $view_dir $block.lef]
    write_abstract_lef -bloat_factor 0 $lef
    cover_obstructions $lef {M1 0.0 M2 0.0 M3 0.0 M4 0.0 M5 0.3}
}
