# ============================================================================
# check_rules_wire_on_reserved.tcl      Bad case: signal wire on a reserved track
# ============================================================================
# block: deskew_lane
# expect: reserved M6

# Runs a new net's M6 wire 20 um along reserved track 710, the middle one.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set layer [$tech findLayer M6]
set y     [lindex [[$block findTrackGrid $layer] getGridY] 710]
set net   [odb::dbNet_create $block stray_on_reserved]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint 40000 $y
$encoder addPoint 60000 $y
$encoder end
