# ============================================================================
# pdn.tcl            deskew_lane power grid
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/pdn.tcl

load_stage scan

connect_supplies

# ----------------------------------------------------------------------------
# Core grid: rails and M5 straps
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE
add_rails core
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# SRAM supply pins on M4 join the M5 straps that cross the macros
# ----------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells {fakeram_256x128} -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# M6 straps between reserved tracks, the partition's supply pins
# ----------------------------------------------------------------------------

# Every fifth M6 track is reserved (track 0, 5, 10 ...). A strap wider than
# one track needs 0.072 um of spacing and no longer fits between two reserved
# tracks, so the M6 straps are one track wide: VSS on track 5n+1 and VDD on
# track 5n+4, one pair in every 85 tracks (5.44 um).
set core [[ord::get_db_block] getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
draw_straps M6 {{VSS 1} {VDD 4}} 10 85 $core_box M5 VIA56 0 {0} 1

save_stage pdn
