# ============================================================================
# check_rules_clock_low_layer.tcl       Bad case: clock trunk wire on M3
# ============================================================================
# block: caliban_dsk
# expect: clock layers

# Adds 20 um of M3 to the net of the clk port, over partition 0 and far
# from every pin of the net.
set block [ord::get_db_block]
if {[$block getName] ne "caliban_dsk"} return
set tech  [ord::get_db_tech]
set net   [[$block findBTerm clk] getNet]
set wire  [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
} else {
    $encoder append $wire
}
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint 30006 40000
$encoder addPoint 30006 60000
$encoder end
