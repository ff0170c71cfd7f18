# ============================================================================
# cts.tcl            deskew_lane clock tree and repair
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/place.tcl
source flow/lib/cts.tcl

load_stage place {SS FF}
read_constraints
set_routing_layers -signal M2-M6 -clock M5-M6
run_hook cts

# Padding is not kept in the database, so each stage that places sets it.
pad_wide_cells 6 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Trunk wires are estimated on M5, where they will be routed.
set_wire_rc -clock -layer M5

set macro_clocks [detach_macro_clocks fakeram_256x128 clk]

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

attach_macro_clocks $macro_clocks 3 BUFx8_ASAP7_75t_L
separate_leaf_loads BUFx4_ASAP7_75t_L
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# 12 ps of hold margin: sign-off read hold about 6 ps below the flow's own
# figure on the first routed run, and flat timing with the top reads a few
# ps worse again than the partition alone.
repair_after_tree 12

report_stage_timing cts
report_clock_stage cts
report_cell_mix cts
report_design_area

check_supplies
save_stage cts
