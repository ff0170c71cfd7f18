# ============================================================================
# pdn.tcl            Supply connections and grid pieces
# ============================================================================

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
}

# M1 and M2 rails along the rows, as the cells' supply pins lie.
proc add_rails {grid} {
    add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_connect -grid $grid -layers {M1 M2}
}

# Centre of a track of a layer, in um from the die's corner.
proc track_centre {layer track} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    set tracks [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    um [lindex $tracks $track]
}

# ----------------------------------------------------------------------------
# Straps on tracks, drawn by hand
# ----------------------------------------------------------------------------

# The grid generator makes no legal via onto a strap of minimum width, so
# straps that must fit between reserved tracks, and the mesh above them, are
# drawn here. Each strap is centred on a track of its layer, with the kit's
# via onto every shape of the same net on the layer below that it crosses:
# the net's own straps and the supply pins of blocks. phases is a list of
# {net track_offset}; a set repeats every period tracks from track first,
# inside the box (um). width 0 takes the layer's minimum width. via names
# one via, or a stack of vias from the layer below upwards, which then get
# pads of minimum area on the layers between. cuts lists the via cuts at
# each crossing, as offsets in um across the strap, or as pairs {across
# along}. With pins set, the straps become the design's supply pins.
proc draw_straps {layer phases first period box below via {width 0} {cuts {0}} {pins 0}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set tech_layer [$tech findLayer $layer]
    set below_layer [$tech findLayer $below]
    set tech_vias [lmap name $via {$tech findVia $name}]
    set pads [stack_pads $tech_vias]
    set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $tech_layer]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set half [expr {$width > 0 ? [dbu $width] / 2 : [$tech_layer getWidth] / 2}]
    lassign [lmap value $box {dbu $value}] bx1 by1 bx2 by2
    set straps 0
    set vias 0
    set skipped 0
    foreach {net_name offset} [concat {*}$phases] {
        set net [$block findNet $net_name]
        set lower [lower_shapes $net $net_name $below_layer]
        set swire [odb::dbSWire_create $net ROUTED]
        if {$pins} {
            set term [$block findBTerm $net_name]
            if {$term eq "NULL" || $term eq ""} {
                set term [odb::dbBTerm_create $net $net_name]
                $term setSigType [$net getSigType]
                $term setIoType INOUT
            }
        }
        for {set index [expr {$first + $offset}]} {$index < [llength $tracks]} {incr index $period} {
            set centre [lindex $tracks $index]
            if {$horizontal} {
                if {$centre - $half < $by1 || $centre + $half > $by2} continue
                set rect [list $bx1 [expr {$centre - $half}] $bx2 [expr {$centre + $half}]]
            } else {
                if {$centre - $half < $bx1 || $centre + $half > $bx2} continue
                set rect [list [expr {$centre - $half}] $by1 [expr {$centre + $half}] $by2]
            }
            set points {}
            foreach shape $lower {
                lassign $shape lx1 ly1 lx2 ly2
                if {$horizontal} {
                    if {$ly1 > $centre - $half || $ly2 < $centre + $half} continue
                    set along [expr {($lx1 + $lx2) / 2}]
                    if {$along < $bx1 || $along > $bx2} continue
                    foreach cut $cuts {
                        lassign [concat $cut 0] across shift
                        lappend points [list [expr {$along + [dbu $shift]}] [expr {$centre + [dbu $across]}]]
                    }
                } else {
                    if {$lx1 > $centre - $half || $lx2 < $centre + $half} continue
                    set along [expr {($ly1 + $ly2) / 2}]
                    if {$along < $by1 || $along > $by2} continue
                    foreach cut $cuts {
                        lassign [concat $cut 0] across shift
                        lappend points [list [expr {$centre + [dbu $across]}] [expr {$along + [dbu $shift]}]]
                    }
                }
            }
            # A strap that crosses nothing of its net below would float.
            if {[llength $points] == 0} {
                incr skipped
                continue
            }
            odb::dbSBox_create $swire $tech_layer {*}$rect STRIPE
            if {$pins} {
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin $tech_layer {*}$rect
                $pin setPlacementStatus FIRM
            }
            incr straps
            foreach point $points {
                lassign $point x y
                foreach tech_via $tech_vias {
                    odb::dbSBox_create $swire $tech_via $x $y STRIPE
                    incr vias
                }
                foreach pad $pads {
                    lassign $pad pad_layer x1 y1 x2 y2
                    odb::dbSBox_create $swire $pad_layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] STRIPE
                }
            }
        }
    }
    puts "straps: $straps on $layer with $vias vias to $below, $skipped left out with nothing below"
}

# Pads where two vias of a stack meet, relative to the via centre (dbu): the
# two enclosures joined, lengthened along the layer's direction to its
# minimum area (getArea gives it in dbu squared).
proc stack_pads {tech_vias} {
    set pads {}
    foreach lower [lrange $tech_vias 0 end-1] upper [lrange $tech_vias 1 end] {
        set layer [$lower getTopLayer]
        set x1 0
        set y1 0
        set x2 0
        set y2 0
        foreach tech_via [list $lower $upper] {
            foreach box [$tech_via getBoxes] {
                if {[$box getTechLayer] ne $layer} continue
                set x1 [expr {min($x1, [$box xMin])}]
                set y1 [expr {min($y1, [$box yMin])}]
                set x2 [expr {max($x2, [$box xMax])}]
                set y2 [expr {max($y2, [$box yMax])}]
            }
        }
        set least [$layer getArea]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set half [expr {int(ceil(double($least) / ($y2 - $y1) / 2))}]
            set x1 [expr {min($x1, -$half)}]
            set x2 [expr {max($x2, $half)}]
        } else {
            set half [expr {int(ceil(double($least) / ($x2 - $x1) / 2))}]
            set y1 [expr {min($y1, -$half)}]
            set y2 [expr {max($y2, $half)}]
        }
        lappend pads [list $layer $x1 $y1 $x2 $y2]
    }
    return $pads
}

# Boxes {x1 y1 x2 y2} in dbu of a net on a layer: its special wires and the
# supply pins of the blocks placed in orientation R0.
proc lower_shapes {net net_name layer} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$inst getOrient] ne "R0"} continue
        set term [$master findMTerm $net_name]
        if {$term eq "NULL" || $term eq ""} continue
        lassign [$inst getLocation] origin_x origin_y
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box getTechLayer] ne $layer} continue
                lappend shapes [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                    [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
            }
        }
    }
    return $shapes
}

# ----------------------------------------------------------------------------
# Clearing the blocks
# ----------------------------------------------------------------------------

# The generator runs some core straps over hardened blocks, which carry a
# grid of their own. Supply shapes on the given layers are cut back to a
# clearance (um) from each block, and vias over a block are removed.
proc clear_blocks {layers clearance} {
    set design [ord::get_db_block]
    set gap [dbu $clearance]
    set blocks {}
    foreach inst [$design getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocks [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
                [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
        }
    }
    set cut 0
    foreach net [$design getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} continue
                    set names [lmap layer [list [$via getBottomLayer] [$via getTopLayer]] {$layer getName}]
                    if {[llength [lsearch -all -inline -regexp $names [join $layers |]]] == 0} continue
                }
                if {![$box isVia] && [[$box getTechLayer] getName] ni $layers} continue
                set x1 [$box xMin]
                set y1 [$box yMin]
                set x2 [$box xMax]
                set y2 [$box yMax]
                foreach area $blocks {
                    lassign $area bx1 by1 bx2 by2
                    if {$x1 >= $bx2 || $x2 <= $bx1 || $y1 >= $by2 || $y2 <= $by1} continue
                    if {![$box isVia]} {
                        set layer [$box getTechLayer]
                        set type [$box getWireShapeType]
                        if {$x2 - $x1 < $y2 - $y1} {
                            if {$y1 < $by1} { odb::dbSBox_create $swire $layer $x1 $y1 $x2 $by1 $type }
                            if {$y2 > $by2} { odb::dbSBox_create $swire $layer $x1 $by2 $x2 $y2 $type }
                        } else {
                            if {$x1 < $bx1} { odb::dbSBox_create $swire $layer $x1 $y1 $bx1 $y2 $type }
                            if {$x2 > $bx2} { odb::dbSBox_create $swire $layer $bx2 $y1 $x2 $y2 $type }
                        }
                    }
                    odb::dbSBox_destroy $box
                    incr cut
                    break
                }
            }
        }
    }
    puts "grid: $cut supply shapes cut back from [llength $blocks] blocks on $layers"
}
