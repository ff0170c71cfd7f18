# ============================================================================
# check_targets_slvt_partition.tcl      Bad case: partition 40% SLVT
# ============================================================================
# block: deskew_lane
# expect: SLVT partition

# Swaps two cells in five from LVT to their SLVT twins.
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[incr index] % 5 < 2} { $inst swapMaster [$db findMaster $twin] }
}
