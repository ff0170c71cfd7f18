# ============================================================================
# check_floorplan_strap_on_reserved.tcl  Bad case: strap on a reserved track
# ============================================================================
# block: deskew_lane

# Lays a VDD strap on the first reserved M6 track.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set track [lindex [[$block findTrackGrid $layer] getGridY] 5]
set die [$block getDieArea]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $layer [$die xMin] [expr {$track - 16}] [$die xMax] [expr {$track + 16}] STRIPE
