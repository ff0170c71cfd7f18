# ============================================================================
# floorplan.tcl      Outline, pins, reserved tracks and padding
# ============================================================================

proc um {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }
proc dbu {um} { expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])} }

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

# ----------------------------------------------------------------------------
# Areas from the netlist
# ----------------------------------------------------------------------------

# Scan twin of a plain flop, or "" for a cell that is not swapped.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $master_name -> drive flavour]} {
        return SDFHx${drive}_ASAP7_75t_$flavour
    }
    return ""
}

# Standard-cell area in um2, with each plain flop counted at its scan twin.
proc scan_cell_area {} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} { set master [$db findMaster $twin] }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

proc macro_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

proc instances_of {master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} { string compare [$a getName] [$b getName] }

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Bits of a port bus, lowest first, as the database names them.
proc port_bits {pattern} {
    set bits {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {[string match $pattern $name]} { lappend bits $name }
    }
    return [lsort -command compare_bits $bits]
}

proc compare_bits {a b} {
    set index_a -1
    set index_b -1
    regexp {^(.*)\[(\d+)\]$} $a -> base_a index_a
    regexp {^(.*)\[(\d+)\]$} $b -> base_b index_b
    if {![info exists base_a]} { set base_a $a }
    if {![info exists base_b]} { set base_b $b }
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    expr {$index_a - $index_b}
}

# First track and pitch of a layer's grid in x or y, in um.
proc track_pattern {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    list [um [lindex $tracks 0]] [um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}

# Places pins in the given order along a horizontal edge, from x_start to
# x_end, on tracks of a vertical layer, at least least_tracks apart.
proc place_pin_row {pins layer edge x_start x_end {least_tracks 2}} {
    set count [llength $pins]
    if {$count == 0} return
    lassign [track_pattern $layer x] offset pitch
    set step [expr {($x_end - $x_start) / max($count, 1)}]
    set step [expr {max($pitch * $least_tracks, [snap_down $step $pitch])}]
    set die [[ord::get_db_block] getDieArea]
    set y [expr {$edge eq "north" ? [um [$die yMax]] : [um [$die yMin]]}]
    set x [expr {[snap_up [expr {$x_start + $step / 2 - $offset}] $pitch] + $offset}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
    if {$x - $step > $x_end + $pitch} {
        error "place_pin_row: $count pins do not fit between $x_start and $x_end on $layer"
    }
}

# The same along a vertical edge, on tracks of a horizontal layer.
proc place_pin_column {pins layer edge y_start y_end} {
    set count [llength $pins]
    if {$count == 0} return
    lassign [track_pattern $layer y] offset pitch
    set step [expr {($y_end - $y_start) / max($count, 1)}]
    set step [expr {max($pitch * 2, [snap_down $step $pitch])}]
    set die [[ord::get_db_block] getDieArea]
    set x [expr {$edge eq "east" ? [um [$die xMax]] : [um [$die xMin]]}]
    set y [expr {[snap_up [expr {$y_start + $step / 2 - $offset}] $pitch] + $offset}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
    if {$y - $step > $y_end + $pitch} {
        error "place_pin_column: $count pins do not fit between $y_start and $y_end on $layer"
    }
}

# ----------------------------------------------------------------------------
# Reserved routing tracks
# ----------------------------------------------------------------------------

# Blocks every n-th track of a layer inside a box, counting from track 0 of
# the die's grid, with a wire-wide obstruction centred on each track.
# Returns the number of tracks reserved.
proc reserve_tracks {layer every x1 y1 x2 y2 {first 0}} {
    set block [ord::get_db_block]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set half [expr {[$tech_layer getWidth] / 2}]
    set box_x1 [dbu $x1]
    set box_y1 [dbu $y1]
    set box_x2 [dbu $x2]
    set box_y2 [dbu $y2]
    set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set count 0
    for {set index $first} {$index < [llength $tracks]} {incr index $every} {
        set centre [lindex $tracks $index]
        if {$horizontal} {
            if {$centre - $half < $box_y1 || $centre + $half > $box_y2} continue
            odb::dbObstruction_create $block $tech_layer $box_x1 [expr {$centre - $half}] $box_x2 [expr {$centre + $half}]
        } else {
            if {$centre - $half < $box_x1 || $centre + $half > $box_x2} continue
            odb::dbObstruction_create $block $tech_layer [expr {$centre - $half}] $box_y1 [expr {$centre + $half}] $box_y2
        }
        incr count
    }
    return $count
}

# ----------------------------------------------------------------------------
# Placement padding
# ----------------------------------------------------------------------------

# Core cells of the loaded libraries with at least so many signal pins.
proc wide_masters {least_pins} {
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isCore]} continue
            set signals 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} { incr signals }
            }
            if {$signals >= $least_pins} { lappend found [$master getName] }
        }
    }
    return $found
}

proc pad_wide_cells {least_pins sites} {
    set masters [wide_masters $least_pins]
    set_placement_padding -masters $masters -left $sites -right $sites
    puts "padding: $sites site each side on [llength $masters] masters with $least_pins or more signal pins"
    return $masters
}

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------

# Keeps the instances whose names start with one of the prefixes inside the
# boxes (um); other cells may share them.
proc place_region {name prefixes boxes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    }
    $region setRegionType INCLUSIVE
    set count 0
    foreach inst [$block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $plain] == 0} {
                $region addInst $inst
                incr count
                break
            }
        }
    }
    puts "region: $name holds $count instances"
    return $count
}
