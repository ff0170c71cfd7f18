# ============================================================================
# check_floorplan.tcl    Placed design against floorplan and scan targets
# ============================================================================

# Reads a stage database of either level and reports every target that it
# misses. It exits 1 on any miss and also when a check cannot run.
# CHECK_EDIT names a script that is sourced before the checks, for the bad
# cases under tests/cases.

set check_block $::env(CHECK_BLOCK)
set stage  [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]

foreach lib [concat $::env(LIBERTY_SS) $::env(MACRO_LIBERTY)] { read_liberty $lib }
if {[info exists ::env(BLOCK_LIBERTY_SS)]} { read_liberty $::env(BLOCK_LIBERTY_SS) }
read_db [file join build $check_block $stage.odb]

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }

set db     [ord::get_db]
set tech   [ord::get_db_tech]
set design [ord::get_db_block]
set unit   [expr {double([$tech getDbUnitsPerMicron])}]
set misses 0
set passes 0

proc um {value} { expr {$value / $::unit} }

proc judge {name ok detail} {
    if {$ok} {
        incr ::passes
        puts [format "pass  %-28s %s" $name $detail]
    } else {
        incr ::misses
        puts [format "MISS  %-28s %s" $name $detail]
    }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target(utilization)   62.0
set target(pad_pins)      6
set target(pad_sites)     1
set target(channel)       12.0
set target(aspect)        8.0
if {$check_block eq "deskew_lane"} {
    set target(top_layer)      M6
    set target(clock_layers)   {M5 M6}
    set target(reserved)       {M6 5}
} else {
    set target(top_layer)      M7
    set target(clock_layers)   {M6 M7}
    set target(reserved)       {M7 4}
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc box_of {inst} { $inst getBBox }

proc edge_of {term} {
    set die [$::design getDieArea]
    set pins [$term getBPins]
    if {[llength $pins] == 0} { return none }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

proc pin_x {term} {
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    um [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

proc terms_like {pattern} {
    set found {}
    foreach term [$::design getBTerms] {
        if {[string match $pattern [$term getName]]} { lappend found $term }
    }
    return $found
}

proc bit_of {term} {
    if {[regexp {\[(\d+)\]$} [$term getName] -> bit]} { return $bit }
    return 0
}

proc check_edges {label pattern edge} {
    set terms [terms_like $pattern]
    set wrong {}
    foreach term $terms {
        if {[edge_of $term] ne $edge} { lappend wrong [$term getName] }
    }
    judge "pins $label" [expr {[llength $terms] > 0 && [llength $wrong] == 0}] \
        "[llength $terms] on the $edge edge expected, [llength $wrong] elsewhere [lrange $wrong 0 2]"
}

proc check_order {label pattern} {
    set terms [lsort -integer -command {apply {{a b} {expr {[bit_of $a] - [bit_of $b]}}}} [terms_like $pattern]]
    set last -1e9
    set broken 0
    foreach term $terms {
        set x [pin_x $term]
        if {$x <= $last} { incr broken }
        set last $x
    }
    judge "order $label" [expr {[llength $terms] > 0 && $broken == 0}] "[llength $terms] bits west to east, $broken out of order"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core [$design getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set placed 0
set unplaced 0
foreach inst [$design getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    if {![$inst isPlaced]} { incr unplaced; continue }
    incr placed
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
judge "placed" [expr {$unplaced == 0 && $placed > 0}] "$placed placed, $unplaced unplaced"
if {$check_block eq "deskew_lane"} {
    judge "utilization" [expr {$utilization <= $target(utilization)}] \
        [format "%.1f%% of the core (cells, taps, macros; no padding), target at most %.1f%%" $utilization $target(utilization)]
}

# ----------------------------------------------------------------------------
# Padding of cells with many signal pins
# ----------------------------------------------------------------------------

set site_width [[lindex [[lindex [$design getRows] 0] getSite] 0] getWidth]
set rows {}
set wide 0
foreach inst [$design getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set crowded {}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 0} {$index < [llength $cells]} {incr index} {
        lassign [lindex $cells $index] x1 x2 inst
        set signals 0
        foreach term [[$inst getMaster] getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals < $target(pad_pins)} continue
        incr wide
        set gap [expr {$target(pad_sites) * $site_width}]
        if {$index > 0 && [lindex [lindex $cells [expr {$index - 1}]] 1] > $x1 - $gap} { lappend crowded [$inst getName] }
        if {$index < [llength $cells] - 1 && [lindex [lindex $cells [expr {$index + 1}]] 0] < $x2 + $gap} { lappend crowded [$inst getName] }
    }
}
set crowded [lsort -unique $crowded]
judge "padding" [expr {[llength $crowded] == 0}] \
    "$wide cells with $target(pad_pins) or more signal pins, [llength $crowded] without $target(pad_sites) free site each side [lrange $crowded 0 2]"

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------

proc reserved_centres {layer_name} {
    set layer [$::tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set centres {}
    foreach obstruction [$::design getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} continue
        set width [expr {$horizontal ? [$box dy] : [$box dx]}]
        if {$width != [$layer getWidth]} continue
        lappend centres [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    }
    lsort -integer -unique $centres
}

proc track_list {layer_name} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::design findTrackGrid $layer]
    expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}
}

proc check_reserved {layer_name every low high} {
    set tracks [track_list $layer_name]
    set centres [reserved_centres $layer_name]
    set inside {}
    foreach track $tracks { if {$track >= $low && $track <= $high} { lappend inside $track } }
    set indexes {}
    foreach centre $centres { lappend indexes [lsearch -exact -integer $tracks $centre] }
    set off_track [llength [lsearch -all -exact $indexes -1]]
    set uneven 0
    for {set i 1} {$i < [llength $indexes]} {incr i} {
        if {[lindex $indexes $i] - [lindex $indexes [expr {$i - 1}]] != $every} { incr uneven }
    }
    set expected [expr {[llength $inside] / $every}]
    set share [expr {[llength $inside] ? 100.0 * [llength $centres] / [llength $inside] : 0}]
    judge "reserved $layer_name" [expr {$off_track == 0 && $uneven == 0 && [llength $centres] >= $expected && [llength $centres] > 0}] \
        [format "%d of %d tracks (%.1f%%), every %d, %d off track, %d uneven steps" \
            [llength $centres] [llength $inside] $share $every $off_track $uneven]
    return $centres
}

proc check_supply_clear {layer_name centres} {
    set layer [$::tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set half [expr {[$layer getWidth] / 2}]
    set spacing [$layer getSpacing]
    set hits 0
    set shapes 0
    foreach net [$::design getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                # Vias sit on straps, which are checked themselves.
                if {[$box isVia]} continue
                if {[$box getTechLayer] ne $layer} continue
                incr shapes
                set low  [expr {$horizontal ? [$box yMin] : [$box xMin]}]
                set high [expr {$horizontal ? [$box yMax] : [$box xMax]}]
                foreach centre $centres {
                    if {$high + $spacing > $centre - $half && $low - $spacing < $centre + $half} { incr hits; break }
                }
            }
        }
    }
    judge "supply clear of $layer_name" [expr {$hits == 0}] "$shapes supply shapes on $layer_name, $hits within spacing of a reserved track"
}

set die [$design getDieArea]
lassign $target(reserved) reserved_layer reserved_every
if {$check_block eq "deskew_lane"} {
    set m6 [check_reserved M6 5 [$die yMin] [$die yMax]]
    check_supply_clear M6 $m6
} else {
    set lanes {}
    foreach inst [$design getInsts] {
        if {[[$inst getMaster] getName] eq "deskew_lane"} { lappend lanes $inst }
    }
    set lane_box [[lindex $lanes 0] getBBox]
    set m6 [check_reserved M6 5 [$lane_box yMin] [$lane_box yMax]]
    set m7 [check_reserved M7 4 [$die xMin] [$die xMax]]
    check_supply_clear M7 $m7
    check_supply_clear M6 $m6
    # Each reserved M6 track must match a partition track of the same phase
    # and run from the west edge to the east edge.
    set full 0
    foreach obstruction [$design getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M6"} continue
        if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} { incr full }
    }
    set lane_y [$lane_box yMin]
    set phase_ok 1
    foreach centre $m6 {
        set local [expr {$centre - $lane_y}]
        if {(($local - 16) % 320) != 0} { set phase_ok 0 }
    }
    judge "M6 through the row" [expr {$full == [llength $m6] && $phase_ok}] \
        "$full of [llength $m6] reserved M6 tracks span the die, partition phase [expr {$phase_ok ? "kept" : "lost"}]"
}

# ----------------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------------

if {$check_block eq "deskew_lane"} {
    set banks {}
    foreach inst [$design getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend banks $inst }
    }
    set order {}
    foreach role {even_low odd_low even_high odd_high} want {MY R0 MY R0} {
        set inst ""
        foreach bank $banks { if {[string match *$role* [$bank getName]]} { set inst $bank } }
        if {$inst eq ""} { judge "macro $role" 0 "no macro named like $role"; continue }
        set orient [$inst getOrient]
        judge "macro $role" [expr {$orient eq $want && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
            "[$inst getName] $orient, [$inst getPlacementStatus], expected $want and fixed"
        lappend order [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $role]
    }
    set sorted [lsort -integer -index 0 $order]
    set roles [lmap entry $sorted {lindex $entry 2}]
    set ys [lsort -unique [lmap entry $sorted {lindex $entry 1}]]
    judge "macro row" [expr {$roles eq {even_low odd_low even_high odd_high} && [llength $ys] == 1}] \
        "west to east: $roles, [llength $ys] row(s)"
    foreach bank $banks {
        foreach role {even_low odd_low even_high odd_high} {
            if {[string match *$role* [$bank getName]]} { set bank_box($role) [$bank getBBox] }
        }
    }
    set low_span  [list [um [$bank_box(even_low) xMax]] [um [$bank_box(odd_low) xMin]]]
    set high_span [list [um [$bank_box(even_high) xMax]] [um [$bank_box(odd_high) xMin]]]
} else {
    set positions {}
    foreach lane $lanes {
        set net [[$lane findITerm in_valid] getNet]
        set member -1
        foreach term [$net getBTerms] {
            regexp {^member_valid\[(\d+)\]$} [$term getName] -> member
        }
        if {$member < 0} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$inst eq $lane} continue
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net eq "NULL"} continue
                    foreach term [$other_net getBTerms] { regexp {^member_valid\[(\d+)\]$} [$term getName] -> member }
                }
            }
        }
        lappend positions [list $member [[$lane getBBox] xMin] [[$lane getBBox] yMin] [[$lane getBBox] xMax] [$lane getOrient]]
    }
    set positions [lsort -integer -index 1 $positions]
    set members [lmap entry $positions {lindex $entry 0}]
    set ys [lsort -unique [lmap entry $positions {lindex $entry 2}]]
    set orients [lsort -unique [lmap entry $positions {lindex $entry 4}]]
    judge "partition row" [expr {$members eq {0 1 2 3 4 5 6 7} && [llength $ys] == 1 && $orients eq "R0"}] \
        "members west to east: $members, [llength $ys] row(s), orientations $orients"
    # One track grid: x on the M5 pitch and site width, y on the M4 and M6
    # pitches, so that the partitions' tracks fall on the top's.
    set off_grid 0
    foreach entry $positions {
        if {[lindex $entry 1] % [expr {round(0.432 * $unit)}] || [lindex $entry 2] % [expr {round(0.192 * $unit)}]} { incr off_grid }
    }
    judge "partition grid" [expr {$off_grid == 0}] "$off_grid partitions off the 0.432 um x and 0.192 um y grid"
    set gaps {}
    for {set i 1} {$i < [llength $positions]} {incr i} {
        lappend gaps [um [expr {[lindex [lindex $positions $i] 1] - [lindex [lindex $positions [expr {$i - 1}]] 3]}]]
    }
    set channels [concat [lrange $gaps 0 2] [lrange $gaps 4 6]]
    set widest [tcl::mathfunc::max {*}$channels]
    judge "channels" [expr {$widest <= $target(channel)}] [format "widest %.2f um, target at most %.1f um; centre %.2f um" $widest $target(channel) [lindex $gaps 3]]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    judge "aspect" [expr {$aspect >= $target(aspect)}] [format "%.2f, target at least %.1f" $aspect $target(aspect)]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

if {$check_block eq "deskew_lane"} {
    check_edges "in_" in_* south
    check_edges "out_" out_* north
    foreach pattern {sts_* ctl_* clk rst_n set_* scan_en test_mode scan_in* scan_out*} {
        check_edges $pattern $pattern north
    }
    set middle_low  [expr {[um [$die xMax]] / 3}]
    set middle_high [expr {2 * [um [$die xMax]] / 3}]
    set outside {}
    foreach pattern {sts_* ctl_* clk rst_n} {
        foreach term [terms_like $pattern] {
            set x [pin_x $term]
            if {$x < $middle_low || $x > $middle_high} { lappend outside [$term getName] }
        }
    }
    judge "pins at the middle" [expr {[llength $outside] == 0}] "sts_, ctl_, clk and rst_n in the middle third, [llength $outside] outside"
    set strays {}
    foreach prefix {in_data out_data} {
        foreach term [terms_like $prefix*] {
            set x [pin_x $term]
            set span [expr {[bit_of $term] < 128 ? $low_span : $high_span}]
            if {$x < [lindex $span 0] || $x > [lindex $span 1]} { lappend strays [$term getName] }
        }
    }
    judge "pins over datapaths" [expr {[llength $strays] == 0}] "word bits over their own datapath, [llength $strays] elsewhere [lrange $strays 0 2]"
} else {
    foreach pattern {member_* clk rst_n} { check_edges $pattern $pattern south }
    foreach pattern {slice_*} { check_edges $pattern $pattern north }
    foreach pattern {cfg_* scan_en test_mode scan_in* scan_out*} { check_edges $pattern $pattern west }
    check_order "member_data" member_data*
    check_order "slice_data" slice_data*
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_signal [$design getMaxRoutingLayer]
set top_name [expr {$top_signal > 0 ? [[$tech findRoutingLayer $top_signal] getName] : "none"}]
judge "signal layers" [expr {$top_name eq $target(top_layer)}] "highest signal layer $top_name, target $target(top_layer)"
set clock_names [lmap level [list [$design getMinLayerForClock] [$design getMaxLayerForClock]] {
    expr {$level > 0 ? [[$tech findRoutingLayer $level] getName] : "none"}
}]
judge "clock trunk layers" [expr {$clock_names eq $target(clock_layers)}] "trunks on [join $clock_names -], target [join $target(clock_layers) -]"
set high_pins {}
set limit [[$tech findLayer $target(top_layer)] getRoutingLevel]
foreach term [$design getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} { lappend high_pins [$term getName] }
        }
    }
}
judge "pin layers" [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $target(top_layer)"
set high_wires 0
foreach net [$design getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} { incr high_wires }
    }
}
judge "signal wires" [expr {$high_wires == 0}] "$high_wires wire shapes above $target(top_layer)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set plain {}
set scan_flops {}
set first_stages {}
set scanned_stages {}
foreach inst [$design getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFFHQN* $name]} {
        if {[string match {*sync.stage1*} [$inst getName]]} { lappend first_stages $inst } else { lappend plain [$inst getName] }
    }
    if {[string match SDFH* $name]} {
        lappend scan_flops $inst
        if {[string match {*sync.stage1*} [$inst getName]]} { lappend scanned_stages [$inst getName] }
    }
}
judge "scan flops" [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flops, [llength $plain] plain flops outside synchronizers [lrange $plain 0 2]"
judge "synchronizer stages" [expr {[llength $scanned_stages] == 0}] \
    "[llength $first_stages] first stages plain, [llength $scanned_stages] made scan flops [lrange $scanned_stages 0 2]"
# Source of a net, back through buffers and inverters that repair added:
# a port name, an instance driving it from QN, or "" for anything else.
proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL" || $net eq ""} { return "" }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [list port [$term getName]] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
            set net [$input getNet]
            continue
        }
        return [list inst $inst [[$driver getMTerm] getName]]
    }
    return ""
}

set unenabled 0
foreach inst $scan_flops {
    if {[source_of [[$inst findITerm SE] getNet]] ne {port scan_en}} { incr unenabled }
}
judge "scan enable" [expr {$unenabled == 0}] "$unenabled scan flops whose SE does not come from scan_en"

# Chains, where stitched, traced back from each scan_out port: through the
# gate that holds the port low in functional mode, the SI pin of each scan
# flop and, at the top, from a partition's scan output to
# its scan input of the same index, until a scan_in port. Every scan flop and
# every partition chain must be passed exactly once.
set stitched 0
foreach inst $scan_flops {
    if {[source_of [[$inst findITerm SI]  getNet]] ne {port scan_en}} { incr stitched }
}
set block_chains 0
foreach inst [$design getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [[$inst getMaster] getMTerms] {
        if {[string match scan_in* [$term getName]]} { incr block_chains }
    }
}
if {$stitched == 0} {
    puts "note  chains                       not stitched at this stage"
} else {
    set seen {}
    set faults 0
    set report {}
    foreach term [terms_like scan_out*] {
        set source [source_of [$term getNet]]
        set length 0
        set blocks 0
        set start none
        for {set step 0} {$step < 100000} {incr step} {
            lassign $source kind object pin
            if {$kind eq "port"} {
                if {[string match scan_in* $object]} { set start $object } else { incr faults }
                break
            }
            if {$kind ne "inst"} { incr faults; break }
            if {[dict exists $seen $object $pin]} { incr faults; break }
            dict set seen $object $pin 1
            set master [$object getMaster]
            if {[string match SDFH* [$master getName]] && $pin eq "QN"} {
                incr length
                set source [source_of [[$object findITerm SI] getNet]]
            } elseif {$pin eq "Y" && [string match scan_out*_gate [$object getName]]} {
                set source [source_of [[$object findITerm A] getNet]]
            } elseif {[$master isBlock] && [regexp {^scan_out(\[\d+\])$} $pin -> index]} {
                incr blocks
                set source [source_of [[$object findITerm "scan_in$index"] getNet]]
            } else {
                incr faults
                break
            }
        }
        set through [expr {$blocks ? " and $blocks partition chains" : ""}]
        lappend report "$start->[$term getName] $length flops$through"
    }
    set flops_seen 0
    set chains_seen 0
    dict for {object pins} $seen {
        if {[string match scan_out*_gate [$object getName]]} continue
        if {[[$object getMaster] isBlock]} { incr chains_seen [dict size $pins] } else { incr flops_seen }
    }
    judge "chains" [expr {$faults == 0 && $flops_seen == [llength $scan_flops] && $chains_seen == $block_chains}] \
        "$flops_seen of [llength $scan_flops] scan flops and $chains_seen of $block_chains partition chains on [llength $report] chains, $faults faults: [join $report {, }]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_floorplan $check_block $stage: $passes passed, $misses missed"
if {$misses > 0} { exit 1 }
exit 0
