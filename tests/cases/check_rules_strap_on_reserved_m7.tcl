# ============================================================================
# check_rules_strap_on_reserved_m7.tcl  Bad case: M7 strap on a reserved track
# ============================================================================
# block: caliban_dsk
# expect: reserved M7

# Lays a VSS strap over the full height on M7 track 400, a reserved one.
set block [ord::get_db_block]
if {[$block getName] ne "caliban_dsk"} return
set layer [[ord::get_db_tech] findLayer M7]
set x     [lindex [[$block findTrackGrid $layer] getGridX] 400]
set die   [$block getDieArea]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire $layer [expr {$x - 16}] [$die yMin] [expr {$x + 16}] [$die yMax] STRIPE
