# ============================================================================
# cts.tcl            caliban_dsk clock trees and repair
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/place.tcl
source flow/lib/cts.tcl

load_stage place {SS FF}
read_constraints
set_routing_layers -signal M2-M7 -clock M6-M7
run_hook cts

# Padding is not kept in the database, so each stage that places sets it.
pad_wide_cells 6 1

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The trunk runs east and west along the north strip on M6, and the drops
# into the partitions' clock pins are counted with the partitions' own
# insertion delay from their timing models.
set_wire_rc -clock -layer M6

# The skew is bounded at 25 ps: unbounded, the tree spent skew on timing and
# left 172 of the 2,067 slice output registers more than 5% of the period
# from the mean clock arrival, against the port budgets.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels -max_skew 25
set_propagated_clock [all_clocks]

separate_leaf_loads BUFx4_ASAP7_75t_L
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_after_tree 6

report_stage_timing cts
report_clock_stage cts
report_cell_mix cts
report_design_area

check_supplies
save_stage cts
