# ============================================================================
# check_floorplan_unmirrored_bank.tcl    Bad case: A0 not mirrored
# ============================================================================
# block: deskew_lane

# Turns bank A0 back to R0, so that its pins face the die edge.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *even_low* [$inst getName]] && [[$inst getMaster] getName] eq "fakeram_256x128"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}
