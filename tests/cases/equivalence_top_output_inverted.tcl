# ============================================================================
# equivalence_top_output_inverted.tcl     Bad case: slice_valid inverted
# ============================================================================
# block: caliban_dsk

invert_driver slice_valid
