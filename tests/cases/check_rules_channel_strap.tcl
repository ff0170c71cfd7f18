# ============================================================================
# check_rules_channel_strap.tcl         Bad case: strap across a traced track
# ============================================================================
# block: caliban_dsk
# expect: M6 trace

# Lays a VDD strap in the channel east of partition 0, on the partitions'
# first reserved M6 track (top track 81).
set block [ord::get_db_block]
if {[$block getName] ne "caliban_dsk"} return
set layer [[ord::get_db_tech] findLayer M6]
set y     [lindex [[$block findTrackGrid $layer] getGridY] 81]
set lane  [[$block findInst {g_lane[0].u_lane}] getBBox]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $layer [expr {[$lane xMax] + 1000}] [expr {$y - 16}] [expr {[$lane xMax] + 6000}] [expr {$y + 16}] STRIPE
