# ============================================================================
# pdn.tcl            caliban_dsk power grid
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/pdn.tcl

load_stage scan

connect_supplies

# ----------------------------------------------------------------------------
# Top cells: rails
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE
add_rails core

pdngen
clear_blocks {M1 M2 M3 M4 M5} 0.5

# ----------------------------------------------------------------------------
# Areas outside the partitions
# ----------------------------------------------------------------------------

set design [ord::get_db_block]
set core   [$design getCoreArea]
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]

set lane_boxes {}
foreach lane [instances_of deskew_lane] {
    set box [$lane getBBox]
    lappend lane_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set lane_boxes [lsort -real -index 0 $lane_boxes]
set lane_y1 [lindex [lindex $lane_boxes 0] 1]
set lane_y2 [lindex [lindex $lane_boxes 0] 3]
set clearance 0.5

set open_boxes [list \
    [list $core_x1 [expr {$lane_y2 + $clearance}] $core_x2 $core_y2] \
    [list $core_x1 $core_y1 $core_x2 [expr {$lane_y1 - $clearance}]]]
set west $core_x1
foreach box $lane_boxes {
    lappend open_boxes [list $west $lane_y1 [expr {[lindex $box 0] - $clearance}] $lane_y2]
    set west [expr {[lindex $box 2] + $clearance}]
}
lappend open_boxes [list $west $lane_y1 $core_x2 $lane_y2]

# ----------------------------------------------------------------------------
# M3 straps outside the partitions
# ----------------------------------------------------------------------------

# The rails join the M6 straps through M3 straps, so that the V3 and V4 cuts
# stand only under the M6 straps. M5 straps with a V2 to V4 stack at every
# rail cut the M4 tracks of each strap column by about a third, and the
# top's horizontal buses overflowed there in global routing. VSS and VDD
# stand 6 tracks apart, a pair every 150 tracks (5.4 um). The straps run the
# core's height between the partitions, so that they meet the rails in the
# clearance beside each partition's corners, and the pairs of each box are
# centred in it, so that the narrow gaps get one. The centre, where the
# crossbar and the slice output stage stand at about twice the cell density
# of the strips, takes a pair every 75 tracks (2.7 um): with 5.4 um there,
# its north rows dropped 2.01 to 2.04% on VDD, over the top's 2%.
proc draw_m3_straps {box {period 150}} {
    lassign [track_pattern M3 x] offset pitch
    lassign $box x1 y1 x2 y2
    set margin 0.3
    set spacing [expr {$period * $pitch}]
    set pairs [expr {int(($x2 - $x1 - 2 * $margin - 6 * $pitch) / $spacing) + 1}]
    if {$pairs < 1} { error "pdn: no M3 strap pair fits in $box" }
    set span [expr {($pairs - 1) * $spacing + 6 * $pitch}]
    set first [expr {round(($x1 + ($x2 - $x1 - $span) / 2 - $offset) / $pitch)}]
    draw_straps M3 {{VSS 0} {VDD 6}} $first $period $box M2 VIA23
}

set west $core_x1
set centre_west [lindex [lindex $lane_boxes 3] 2]
foreach box $lane_boxes {
    lassign $box lane_x1 lane_y1 lane_x2 lane_y2
    draw_m3_straps [list $west $core_y1 [expr {$lane_x1 - $clearance}] $core_y2] [expr {$west > $centre_west ? 75 : 150}]
    draw_m3_straps [list [expr {$lane_x1 - $clearance}] [expr {$lane_y2 + $clearance}] [expr {$lane_x2 + $clearance}] $core_y2]
    draw_m3_straps [list [expr {$lane_x1 - $clearance}] $core_y1 [expr {$lane_x2 + $clearance}] [expr {$lane_y1 - $clearance}]]
    set west [expr {$lane_x2 + $clearance}]
}
draw_m3_straps [list $west $core_y1 $core_x2 $core_y2]

# ----------------------------------------------------------------------------
# M6 straps outside the partitions
# ----------------------------------------------------------------------------

# The same phases as in the partitions: the reserved M6 tracks of the row
# fall on top tracks 5n+1 (partition tracks 5n), so VSS takes 5n+2 and VDD
# 5n+5, one pair in every 40 tracks (2.56 um). The south strip, under the
# partitions, takes a pair every 20 tracks (1.28 um), three pairs in its
# 3.9 um of rows: with the one pair that 40 tracks leave there, the hold
# buffers of the member inputs, packed along the partitions' input pins,
# dropped 2.07% on VSS against the top's 2%, most of it in the one V3 to V5
# stack at each M3 strap and along the one-track M7 strap up to the M8 VSS
# strap over the strip's north edge. The same layout and power with the
# three pairs read 1.60% on VSS, and the strip's worst 1.54%.
set m6_reserved [expr {round($lane_y1 / 0.064) % 5}]
set south_strip [lindex $open_boxes 1]
foreach box $open_boxes {
    set period [expr {$box eq $south_strip ? 20 : 40}]
    draw_straps M6 {{VSS 1} {VDD 4}} $m6_reserved $period $box M3 {VIA34 VIA45 VIA56}
}

# ----------------------------------------------------------------------------
# M5 straps over the M3 straps
# ----------------------------------------------------------------------------

# Straps of 0.12 um over each M3 strap join the via stacks under the M6
# straps and carry the current along the strips. With M3 straps alone, the
# north rows of the centre dropped 2.56% on VDD, farthest from the bumps.
set m3 [[ord::get_db_tech] findLayer M3]
set m5 [[ord::get_db_tech] findLayer M5]
set m5_half [expr {[dbu 0.12] / 2}]
set m5_straps 0
foreach net_name {VSS VDD} {
    set net [$design findNet $net_name]
    set m3_shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m3} { lappend m3_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $m3_shapes {
        lassign $shape x1 y1 x2 y2
        set centre [expr {($x1 + $x2) / 2}]
        odb::dbSBox_create $swire $m5 [expr {$centre - $m5_half}] $y1 [expr {$centre + $m5_half}] $y2 STRIPE
        incr m5_straps
    }
}
puts "straps: $m5_straps on M5 over the M3 straps"

# ----------------------------------------------------------------------------
# M7 straps between reserved tracks
# ----------------------------------------------------------------------------

# Every fourth M7 track (4n) is reserved, so the M7 straps are one track
# wide: VSS on 4n+1 and VDD on 4n+3, one pair in every 80 tracks (5.12 um)
# outside the partitions. They take vias onto the top's M6 straps.
set die_box [list $core_x1 $core_y1 $core_x2 $core_y2]
set west $core_x1
foreach box $lane_boxes {
    lassign $box lane_x1 lane_y1 lane_x2 lane_y2
    draw_straps M7 {{VSS 1} {VDD 3}} 0 80 [list $west $core_y1 $lane_x1 $core_y2] M6 VIA67
    draw_straps M7 {{VSS 1} {VDD 3}} 0 80 [list $lane_x1 $lane_y2 $lane_x2 $core_y2] M6 VIA67
    draw_straps M7 {{VSS 1} {VDD 3}} 0 80 [list $lane_x1 $core_y1 $lane_x2 $lane_y1] M6 VIA67
    set west $lane_x2
}
draw_straps M7 {{VSS 1} {VDD 3}} 0 80 [list $west $core_y1 $core_x2 $core_y2] M6 VIA67

# Over each partition a pair stands every 40 tracks (2.56 um), VSS on the
# 4n+1 track nearest the partition's first VSS pin and VDD 22 tracks east,
# so that each strap lands on a row of the partition's supply pins.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$design findTrackGrid $m7] getGridX]
set m7_first [um [lindex $m7_tracks 0]]
set m7_pitch [um [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]]
foreach box $lane_boxes {
    set nearest [expr {round(([lindex $box 0] + 1.6 - $m7_first) / $m7_pitch)}]
    set track [expr {$nearest - (($nearest - 1) % 4)}]
    if {$nearest - $track > 2} { incr track 4 }
    draw_straps M7 {{VSS 0} {VDD 22}} $track 40 $box M6 VIA67
}

# ----------------------------------------------------------------------------
# M8 and M9 mesh, the block's supply pins on M9
# ----------------------------------------------------------------------------

# M8 straps of 1.44 um, a pair every 5.04 um, which keeps the 1 um that
# wide M8 needs between straps; M9 straps of 1.6 um, a pair every 10.08 um. At 0.4 um the first routed top dropped 4.5% on VDD against
# the top's 2%, with each bump's current spread along thin M9 (0.4 ohm a
# square). With M8 pairs every 10.08 um and M9 pairs every 20.16 um, the top's
# own cells dropped 5.3% on VSS in the south strip and 2.8% on VDD in the north
# rows of the centre, most of it along the one-track M7 straps up to M8 and
# along M9 to the bumps. Cuts onto the M7 straps stand 0.12 um apart across
# the M8 strap, and those between M8 and M9 0.228 um apart in both directions.
set strap_cuts {}
for {set step -5} {$step <= 5} {incr step} { lappend strap_cuts [expr {0.12 * $step}] }
draw_straps M8 {{VSS 0} {VDD 32}} 0 63 $die_box M7 VIA78 1.44 $strap_cuts

# The south strip is too low for an M8 strap of each net to cross its M7
# straps whole, and the first VSS strap lies over their ends: without cuts
# there, the west end of the strip dropped 17.7% on VSS. Where an M7 strap
# ends under an M8 strap of its net, it takes the cuts that fit in both.
set m8_layer [[ord::get_db_tech] findLayer M8]
set m7_layer [[ord::get_db_tech] findLayer M7]
set via78 [[ord::get_db_tech] findVia VIA78]
set end_cuts 0
foreach net_name {VSS VDD} {
    set net [$design findNet $net_name]
    set m7_shapes {}
    set m8_shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[$box getTechLayer] eq $m7_layer} { lappend m7_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            if {[$box getTechLayer] eq $m8_layer} { lappend m8_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach m7 $m7_shapes {
        lassign $m7 x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2}]
        foreach m8 $m8_shapes {
            lassign $m8 sx1 sy1 sx2 sy2
            if {$x < $sx1 || $x > $sx2 || $y2 <= $sy1 || $y1 >= $sy2} continue
            if {$y1 <= $sy1 && $y2 >= $sy2} continue
            set middle [expr {($sy1 + $sy2) / 2}]
            foreach cut $strap_cuts {
                set y [expr {$middle + [dbu $cut]}]
                if {$y - [dbu 0.027] < $y1 || $y + [dbu 0.027] > $y2} continue
                if {$y - [dbu 0.020] < $sy1 || $y + [dbu 0.020] > $sy2} continue
                odb::dbSBox_create $swire $via78 $x $y STRIPE
                incr end_cuts
            }
        }
    }
}
puts "straps: $end_cuts cuts between M7 strap ends and M8"
set mesh_cuts {}
for {set across -3} {$across <= 3} {incr across} {
    for {set along -2} {$along <= 2} {incr along} { lappend mesh_cuts [list [expr {0.228 * $across}] [expr {0.228 * $along}]] }
}
draw_straps M9 {{VSS 0} {VDD 63}} 0 126 $die_box M8 VIA89 1.6 $mesh_cuts 1

save_stage pdn
