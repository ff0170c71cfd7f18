# ============================================================================
# layout_picture.tcl    PNG picture of a placed or routed level
# ============================================================================

# Inputs by environment: PICTURE_DEF, PICTURE_LEFS, PICTURE_PNG, PICTURE_WIDTH
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
