# ============================================================================
# check_rules_crowded_cell.tcl          Bad case: padding site taken
# ============================================================================
# block: deskew_lane
# expect: padding

# Places an inverter against the east edge of the first cell with six or
# more signal pins.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals < 6} continue
    set box [$inst getBBox]
    set crowding [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] crowding_inverter]
    $crowding setOrient [$inst getOrient]
    $crowding setLocation [$box xMax] [$box yMin]
    $crowding setPlacementStatus PLACED
    break
}
