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
draw_straps M6 {{VSS 1} {VDD 4}} 10 85 $core_box M5 VIA56

# ----------------------------------------------------------------------------
# Supply pins where the top's M7 straps land
# ----------------------------------------------------------------------------

# The pins are short pieces of the M6 straps at the points where the top
# lands its M7 straps, every 2.56 um along each strap, VDD 1.408 um (22 M7
# tracks) east of VSS. The top places its straps over each partition on
# the M7 track nearest these points, at most 0.128 um away. The pins then
# stand where the current crosses, so that the partition's own drop counts
# the M6 between them and the top's analysis spreads the partition's
# current over its via points.
set pin_pitch  2.56
set pin_first  1.6
set pin_length 0.4
set pins 0
foreach {net_name shift} {VSS 0.0 VDD 1.408} {
    set net [[ord::get_db_block] findNet $net_name]
    set term [odb::dbBTerm_create $net $net_name]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            for {set x [expr {$pin_first + $shift}]} {[dbu [expr {$x + $pin_length / 2}]] <= [$box xMax]} {set x [expr {$x + $pin_pitch}]} {
                set x1 [dbu [expr {$x - $pin_length / 2}]]
                if {$x1 < [$box xMin]} continue
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin [$box getTechLayer] $x1 [$box yMin] [dbu [expr {$x + $pin_length / 2}]] [$box yMax]
                $pin setPlacementStatus FIRM
                incr pins
            }
        }
    }
}
puts "supply pins: $pins on M6"

save_stage pdn
