# ============================================================================
# check_floorplan_scan_gap.tcl           Bad case: a chain cut in two
# ============================================================================
# block: deskew_lane

# Parks the scan input of one stitched flop on the scan enable again.
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $enable
    break
}
