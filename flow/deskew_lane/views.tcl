# ============================================================================
# views.tcl          deskew_lane abstract and timing model of one corner
# ============================================================================

source flow/lib/setup.tcl

# One corner a run: with several loaded, every model would take the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set view_dir [file join $build_dir views]
file mkdir $view_dir

read_libraries $corner
read_db [file join $build_dir place.odb]
set_wire_parasitics
read_constraints
estimate_parasitics -placement

# The model would add the clock port's driving cell to every arc, which the
# top's own clock tree already drives.
set_drive 0 [get_ports clk]

write_timing_model -library_name ${block}_$corner -cell_name $block [file join $view_dir ${block}_$corner.lib]

if {$corner eq "SS"} {
    write_abstract_lef [file join $view_dir $block.lef]
    write_verilog [file join $view_dir $block.v]
    save_stage views
}
