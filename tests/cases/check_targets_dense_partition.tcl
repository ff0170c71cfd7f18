# ============================================================================
# check_targets_dense_partition.tcl     Bad case: partition above 62%
# ============================================================================
# block: deskew_lane
# expect: utilization

# Adds buffers worth 3% of the core, placed at the core's corner.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set added 0
for {set index 0} {$added < 0.03 * [$core dx] * [$core dy]} {incr index} {
    set inst [odb::dbInst_create $block $master "added_buffer_$index"]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
    set added [expr {$added + [$master getWidth] * [$master getHeight]}]
}
