# ============================================================================
# check_targets_slvt_top.tcl            Bad case: top's own cells 40% SLVT
# ============================================================================
# block: caliban_dsk
# expect: SLVT top

# Swaps two of the top's own cells in five from LVT to their SLVT twins.
set block [ord::get_db_block]
if {[$block getName] ne "caliban_dsk"} return
set db [ord::get_db]
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[incr index] % 5 < 2} { $inst swapMaster [$db findMaster $twin] }
}
