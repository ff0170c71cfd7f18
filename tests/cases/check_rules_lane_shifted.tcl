# ============================================================================
# check_rules_lane_shifted.tcl          Bad case: partition one track off
# ============================================================================
# block: caliban_dsk
# expect: M6 trace

# Moves partition 5 north by one M6 pitch, so that its reserved tracks no
# longer line up with the others' and its straps fall on theirs.
set block [ord::get_db_block]
if {[$block getName] ne "caliban_dsk"} return
set lane [$block findInst {g_lane[5].u_lane}]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation $x [expr {$y + 64}]
$lane setPlacementStatus FIRM
