# ============================================================================
# route.tcl          Global and detailed routing, fill and extraction
# ============================================================================

# ----------------------------------------------------------------------------
# Global route and repair on its wires
# ----------------------------------------------------------------------------

proc route_globally {adjustment} {
    set_global_routing_layer_adjustment M2-M7 $adjustment
    global_route -congestion_iterations 50 -verbose \
        -congestion_report_file [file join $::report_dir global_route.congestion.rpt]
    estimate_parasitics -global_routing
}

# Setup and hold repair on global-route parasitics, then the changed nets
# are routed again incrementally. Design repair is left out here: on the
# top's routes it buffered every net over the partitions for sharper edges,
# which no limit asks for, and doubled the cell count.
proc repair_on_global_route {hold_margin} {
    global_route -start_incremental
    repair_timing -setup -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 {*}$::hold_repair_options
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file [file join $::report_dir global_route_incremental.congestion.rpt]
    estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

proc route_in_detail {args} {
    detailed_route -output_drc [file join $::report_dir route.drc.rpt] -verbose 1 {*}$args
    set violations [detailed_route_num_drvs]
    puts "router violations: $violations"
    return $violations
}

# ----------------------------------------------------------------------------
# Non-leaf clock wires off the clock layers
# ----------------------------------------------------------------------------

# The router now and then steps a clock wire between adjacent M6 tracks
# through M5, where a step through M7 was taken. Such nets are routed again
# one by one with every other net in place (the routing hook), and the rule
# check judges the result. Shapes within reach of a pin are the ways into it.
proc clock_strays {nets layers reach} {
    set strays {}
    foreach net $nets {
        if {[llength [clock_stray_shapes $net $layers $reach]]} { lappend strays $net }
    }
    return $strays
}

# Shapes of a net off the layer pair and beyond reach of its pins, each as
# its layers and box in dbu.
proc clock_stray_shapes {net layers reach} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set grow [expr {round($reach * $unit)}]
    set areas {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend areas [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            set box [$pin getBBox]
            lappend areas [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
    }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set names [list [[$shape getTechLayer] getName]]
        }
        if {[lindex $names 0] in $layers && [lindex $names end] in $layers} continue
        set near 0
        foreach area $areas {
            lassign $area x1 y1 x2 y2
            if {[$shape xMin] >= $x1 && [$shape yMin] >= $y1 && [$shape xMax] <= $x2 && [$shape yMax] <= $y2} { set near 1; break }
        }
        if {!$near} { lappend shapes [list $names [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
    }
    return $shapes
}

# Signal and leaf clock nets with wire on the given layers within grow dbu
# of a box, which stand in the way of a clock net's own track.
proc nets_near {boxes layers grow skip} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getName] in $skip} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        set hit 0
        while {!$hit && [$iterator next $shape]} {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getName] ni $layers} continue
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {[$shape xMax] >= $x1 - $grow && [$shape xMin] <= $x2 + $grow && [$shape yMax] >= $y1 - $grow && [$shape yMin] <= $y2 + $grow} { set hit 1; break }
            }
        }
        if {$hit} { lappend found $net }
    }
    return $found
}

# Passes go on while they clear nets, since a net that could not be
# routed again may find room once the others have moved.
proc reroute_clock_strays {nets layers signal_bottom} {
    set ::clock_pair $layers
    set ::signal_bottom $signal_bottom
    set ::clock_strays [clock_strays $nets $layers 1.0]
    set before [expr {[llength $::clock_strays] + 1}]
    set pass 0
    while {[llength $::clock_strays] > 0 && [llength $::clock_strays] < $before && $pass < 3} {
        incr pass
        set before [llength $::clock_strays]
        puts "clock strays: pass $pass, $before of [llength $nets] non-leaf clock nets off [join $layers -] [lmap net [lrange $::clock_strays 0 4] {$net getName}]"
        run_hook clock_strays
        set ::clock_strays [clock_strays $nets $layers 1.0]
    }
    puts "clock strays: [llength $::clock_strays] nets left [lmap net [lrange $::clock_strays 0 4] {$net getName}], router violations: [detailed_route_num_drvs]"
    return [llength $::clock_strays]
}

# ----------------------------------------------------------------------------
# Fill and extraction
# ----------------------------------------------------------------------------

# Fill of both flavours, since the clock gates are RVT cells and the filler
# must match the implant beside them.
proc fill_rows {} {
    set fill {}
    foreach flavour {L R} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement $fill
    check_placement
    global_connect
}

# Parasitics by the kit's extraction rules, one corner for both, since the
# kit has one set of rules.
proc extract_wires {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    write_spef $spef
}

# The platform's resistance of one via on each cut layer, in ohms, from the
# set_layer_rc lines of its setRC.tcl (in kilohms).
proc cut_resistances {} {
    set values {}
    set file [open [file join $::env(PLATFORM_DIR) setRC.tcl]]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
            lappend values $layer [expr {$kilohms * 1000.0}]
        }
    }
    close $file
    if {[llength $values] == 0} { error "extract: no via resistance in setRC.tcl" }
    return $values
}

# The same rules by the open extractor on a DEF of the design, with each
# via at the platform's resistance, as sign-off extracts. The router's own
# extraction gives via stacks less resistance: on one routed top it read the
# crossbar's ends up to 9.5 ps better than sign-off at SS, where the launch
# clock climbs through a via stack at each of 15 tree levels, and the top
# failed setup by 3.1 ps at a flow slack of +5.2 ps. With this extraction
# the next run's final slack and sign-off's agreed within 0.3 ps.
proc extract_wires_open {spef} {
    set stem [file rootname $spef]
    write_def $stem.extract.def
    if {[catch {exec env EXTRACT_DEF=$stem.extract.def EXTRACT_SPEF=$spef EXTRACT_CUTS=[cut_resistances] \
            {*}$::env(FLOW_EXTRACTOR) flow/lib/extract.tcl > $stem.extract.log 2>@1} message]} {
        error "extract: the open extractor failed on $stem.extract.def ($message), see $stem.extract.log"
    }
    if {![file exists $spef]} { error "extract: no $spef written" }
    file delete $stem.extract.def
}
