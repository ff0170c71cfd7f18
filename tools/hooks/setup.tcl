# ============================================================================
# setup.tcl          Router options of every stage
# ============================================================================

# Hold repair pads no end that already meets the margin. Without this, each
# repair call also pads the ends that meet the margin most narrowly, up to
# 0.6% of the area (RSZ-9495); on the top that put two to five buffers on
# each member input path, one in each repair, for a final slack of 33 ps
# against a margin of 10 ps.
set ::hold_repair_options {-hold_missed_only}
