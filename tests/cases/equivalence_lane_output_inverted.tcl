# ============================================================================
# equivalence_lane_output_inverted.tcl    Bad case: out_valid inverted
# ============================================================================
# block: deskew_lane

invert_driver out_valid
