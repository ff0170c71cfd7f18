# ============================================================================
# place.tcl          Global and detailed placement with early repair
# ============================================================================

# Timing-driven global placement, port buffers, design repair, legal
# placement and setup repair on estimated wires. The clock stays ideal.
proc place_design {density args} {
    buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
    global_placement -timing_driven -density $density {*}$args

    estimate_parasitics -placement
    repair_design
    detailed_placement

    estimate_parasitics -placement
    repair_timing -setup -skip_last_gasp
    detailed_placement
    check_placement

    estimate_parasitics -placement
}

proc report_cell_mix {stage} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} { dict incr counts $flavour }
        if {[string match SDFH* $name]} { dict incr counts scan_flops }
        if {[string match DFFHQN* $name]} { dict incr counts plain_flops }
        if {[string match ICG* $name]} { dict incr counts clock_gates }
    }
    puts "cell mix $stage: $counts"
}

# A global route of the placed design, for its overflow only; the database
# is saved before it.
proc report_congestion {stage} {
    set report [file join $::report_dir $stage.congestion.rpt]
    global_route -allow_congestion -verbose -congestion_report_file $report
}

# Nets whose global routes cross a vertical cut at x (um) between y1 and y2,
# against the tracks of the horizontal layers that cross it there. Run after
# global_route.
proc report_cut {label x y1 y2 layers} {
    set design [ord::get_db_block]
    set cut [dbu $x]
    set low [dbu $y1]
    set high [dbu $y2]
    set nets 0
    foreach net [$design getNets] {
        if {[$net isSpecial]} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMin] < $cut && [$box xMax] > $cut && [$box yMin] < $high && [$box yMax] > $low} {
                incr nets
                break
            }
        }
    }
    set tracks 0
    foreach layer $layers {
        set pitch [lindex [track_pattern $layer y] 1]
        set tracks [expr {$tracks + int(($y2 - $y1) / $pitch)}]
    }
    puts [format "cut %s: %d nets cross x = %.1f um between y = %.1f and %.1f um, against %d tracks of %s (%.0f%%)" \
        $label $nets $x $y1 $y2 $tracks [join $layers {, }] [expr {100.0 * $nets / max($tracks, 1)}]]
}

# Supplies: every supply pin is on its net, and each net forms one grid.
# A floating pin or a broken grid stops the flow.
proc check_supplies {} {
    global_connect
    set floating 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                incr floating
            }
        }
    }
    if {$floating > 0} {
        error "supplies: $floating supply pins on no net"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "supplies: every supply pin connected, VDD and VSS grids checked"
}
