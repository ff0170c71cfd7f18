# ============================================================================
# check_targets_wide_channel.tcl        Bad case: channel over 12 um
# ============================================================================
# block: caliban_dsk
# expect: channels

# Moves partition 1 east by 4.32 um, which widens its west channel to
# 15.12 um.
set block [ord::get_db_block]
if {[$block getName] ne "caliban_dsk"} return
set lane [$block findInst {g_lane[1].u_lane}]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + 4320}] $y
$lane setPlacementStatus FIRM
