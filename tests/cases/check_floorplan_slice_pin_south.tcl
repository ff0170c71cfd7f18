# ============================================================================
# check_floorplan_slice_pin_south.tcl    Bad case: a slice pin on the south edge
# ============================================================================
# block: caliban_dsk

# Moves the pin of slice_data[0] from the north edge to the south edge.
set term [[ord::get_db_block] findBTerm {slice_data[0]}]
set pin [lindex [$term getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box xMax] [$box dy]] x1 x2 height
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer $x1 0 $x2 $height
$pin setPlacementStatus FIRM
