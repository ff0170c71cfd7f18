# ============================================================================
# check_rules_lane_wire_in_trace.tcl    Bad case: partition wire on the trace
# ============================================================================
# block: caliban_dsk
# expect: M6 trace

# Applies to the partition's layout as the top's check reads it: a short M6
# wire on the partition's reserved track 5, near its west edge, which only
# the partition's own layout shows.
set block [ord::get_db_block]
if {[$block getName] ne "deskew_lane"} return
set tech  [ord::get_db_tech]
set layer [$tech findLayer M6]
set y     [lindex [[$block findTrackGrid $layer] getGridY] 5]
set net   [odb::dbNet_create $block stray_in_partition]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint 2000 $y
$encoder addPoint 4000 $y
$encoder end
