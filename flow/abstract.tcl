# ============================================================================
# abstract.tcl       Abstract obstructions and the views' constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints of the timing views
# ----------------------------------------------------------------------------

# The functional SDC less its set_driving_cell lines, as read by the flow.
# A driving cell on the clock port counts into every arc of the model, and
# set_drive cannot take it back once the SDC has set it.
proc read_view_constraints {file} {
    set channel [open [file join constraints $::block.func.sdc]]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set dropped 0
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            if {[string index [string trimright $line] end] eq "\\"} { error "views: set_driving_cell continues on the next line" }
            incr dropped
            continue
        }
        lappend kept $line
    }
    set channel [open $file w]
    puts $channel [join $kept \n]
    close $channel
    puts "views: $file without $dropped set_driving_cell lines"

    read_sdc $file
    unset_case_analysis [get_ports scan_en]
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------

# The floorplan marks each reserved track with a wire-wide obstruction, so
# that this level's router keeps off it. The level above routes there, so
# the markers are taken out before the abstract is written. Returns, by
# layer, the bands {low high} in um across the tracks that the abstract must
# leave open: the track and the spacing beside a minimum-width wire on it.
proc take_reserved_markers {} {
    set block [ord::get_db_block]
    set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set bands [dict create]
    set count 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set low  [expr {$horizontal ? [$box yMin] : [$box xMin]}]
        set high [expr {$horizontal ? [$box yMax] : [$box xMax]}]
        if {$high - $low != [$layer getWidth]} {
            error "abstract: obstruction on [$layer getName] at ([$box xMin] [$box yMin]) is not a track marker"
        }
        set reach [expr {[$layer getSpacing]}]
        dict lappend bands [$layer getName] \
            [list [expr {($low - $reach) / $unit}] [expr {($high + $reach) / $unit}]]
        odb::dbObstruction_destroy $obstruction
        incr count
    }
    puts "abstract: $count reserved track markers taken out ([lmap {layer list} $bands {format "%s %d" $layer [llength $list]}])"
    return $bands
}

# ----------------------------------------------------------------------------
# Cover
# ----------------------------------------------------------------------------

# The drawn obstructions of each layer in the plan are replaced by cover
# rectangles over the die less an edge band, in which the shapes are kept
# as drawn so that the pins at the edge stay open. The plan gives, by layer,
# {margin} or {margin axis bands}: the cover then leaves the bands (um along
# x or y) open over the whole die. A drawn shape that reaches into a band
# or the edge band is kept. One that lies on a pin and runs straight on from
# it into the block is the pin's own wire and is left out: kept, it stood in
# the end-of-line keep-out of every wire that lands on the pin.
proc cover_obstructions {file plan} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} { error "abstract: no SIZE in $file" }

    # Cover rectangles by layer, sorted along the axis of the bands
    set covers [dict create]
    set lows [dict create]
    dict for {layer spec} $plan {
        lassign $spec margin axis bands
        set from $margin
        set rectangles {}
        set end [expr {$axis eq "x" ? $width - $margin : $height - $margin}]
        foreach band [lsort -real -index 0 $bands] {
            lassign $band low high
            if {$low > $from} { lappend rectangles [list $from $low] }
            set from [expr {max($from, $high)}]
        }
        if {$end > $from} { lappend rectangles [list $from $end] }
        set boxes {}
        foreach piece $rectangles {
            lassign $piece low high
            if {$axis eq "x"} {
                lappend boxes [list $low $margin $high [expr {$height - $margin}]]
            } else {
                lappend boxes [list $margin $low [expr {$width - $margin}] $high]
            }
        }
        dict set covers $layer $boxes
        dict set lows $layer [lmap box $boxes {lindex $box [expr {$axis eq "x" ? 0 : 1}]}]
        dict set axes $layer [expr {$axis eq "x" ? 0 : 1}]
    }

    set pins [dict create]
    set section ""
    foreach line [split $text \n] {
        set word [string trim $line]
        if {[regexp {^PIN } $word]} { set section pin }
        if {$word eq "OBS"} { set section obs }
        if {$section eq "pin" && [regexp {^LAYER (\S+) ;} $word -> layer]} continue
        if {$section eq "pin" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $word -> left bottom right top]} {
            dict lappend pins $layer [list $left $bottom $right $top]
        }
    }

    set lines {}
    set inside 0
    set layer ""
    array set done {}
    array set covered {}
    array set kept {}
    set pin_wires 0
    foreach line [split $text \n] {
        set word [string trim $line]
        if {$word eq "OBS"} { set inside 1 }
        if {$inside && $word eq "END"} { set inside 0 }
        if {$inside && [regexp {^LAYER (\S+) ;} $word -> layer]} {
            lappend lines $line
            if {[dict exists $covers $layer] && ![info exists done($layer)]} {
                foreach box [dict get $covers $layer] {
                    lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
                }
                set done($layer) 1
                set covered($layer) 0
                set kept($layer) 0
            }
            continue
        }
        if {$inside && [dict exists $covers $layer] && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $word -> left bottom right top]} {
            if {[under_cover [dict get $covers $layer] [dict get $lows $layer] [dict get $axes $layer] $left $bottom $right $top]} {
                incr covered($layer)
                continue
            }
            if {[dict exists $pins $layer] && [pin_wire [dict get $pins $layer] $left $bottom $right $top]} {
                incr pin_wires
                continue
            }
            incr kept($layer)
        }
        lappend lines $line
    }
    if {[array size done] != [dict size $covers]} { error "abstract: obstructions found on [array names done] of [dict keys $covers]" }

    set channel [open $file w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    dict for {layer spec} $plan {
        puts [format "abstract: %s %d cover rectangles, %d obstructions covered, %d kept, edge band %s um" \
            $layer [llength [dict get $covers $layer]] $covered($layer) $kept($layer) [lindex $spec 0]]
    }
    puts "abstract: $pin_wires pin wires left out"
}

# Whether a shape lies wholly inside one of the cover rectangles, which are
# sorted by their low edge along the given axis (0 x, 1 y).
proc under_cover {boxes lows axis left bottom right top} {
    set low [expr {$axis == 0 ? $left : $bottom}]
    set index [lsearch -bisect -real $lows $low]
    if {$index < 0} { return 0 }
    lassign [lindex $boxes $index] x1 y1 x2 y2
    expr {$left >= $x1 && $bottom >= $y1 && $right <= $x2 && $top <= $y2}
}

# Whether a shape overlaps a pin of its layer and stays within the pin's
# width across the direction in which it leaves the pin.
proc pin_wire {pins left bottom right top} {
    foreach pin $pins {
        lassign $pin pin_left pin_bottom pin_right pin_top
        if {$left > $pin_right || $right < $pin_left || $bottom > $pin_top || $top < $pin_bottom} continue
        if {$left >= $pin_left && $right <= $pin_right} { return 1 }
        if {$bottom >= $pin_bottom && $top <= $pin_top} { return 1 }
    }
    return 0
}
