# ============================================================================
# views.tcl          caliban_dsk abstract and timing model of one corner
# ============================================================================

source flow/lib/setup.tcl

# One corner a run: with several loaded, every model would take the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set view_dir [file join $build_dir views]
file mkdir $view_dir

read_libraries $corner
read_db [file join $build_dir final.odb]
set ::clock_tree_built 1
read_constraints
read_spef [file join $build_dir final.spef]

# The model would add the driving cells of the slow corner's library to
# every arc, and the top drives these pins with its own cells.
set_drive 0 [all_inputs]

write_timing_model -library_name ${block}_$corner -cell_name $block [file join $view_dir ${block}_$corner.lib]

if {$corner eq "SS"} {
    # Shapes are not grown into one another, so that the gaps between pins
    # stay open to the wires that reach them.
    write_abstract_lef -bloat_factor 0 [file join $view_dir $block.lef]
    write_verilog [file join $view_dir $block.v]
    save_stage views
}
