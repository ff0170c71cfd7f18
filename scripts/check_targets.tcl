# ============================================================================
# check_targets.tcl  Utilization, channel and SLVT targets on a DEF
# ============================================================================

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
set def   [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set_thread_count $::env(THREADS)

set misses 0
set passes 0

proc judge {name ok detail} {
    if {$ok} {
        incr ::passes
        puts [format "pass  %-20s %s" $name $detail]
    } else {
        incr ::misses
        puts [format "MISS  %-20s %s" $name $detail]
    }
}

proc note {name detail} { puts [format "note  %-20s %s" $name $detail] }

proc finish {} {
    puts "check_targets $::level [file tail $::def]: $::passes passed, $::misses missed"
    exit [expr {$::misses > 0 || $::passes == 0}]
}

proc stop {detail} {
    judge "input" 0 $detail
    finish
}

if {$level ni {partition top}} { stop "CHECK_LEVEL must be partition or top, not '$level'" }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target(utilization)     62.0
set target(utilization_low) 60.0
set target(channel)         12.0
set target(slvt)            35.0

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

proc env_list {name} { expr {[info exists ::env($name)] ? $::env($name) : ""} }

proc read_level {def_file extra_lefs} {
    foreach file [concat [env_list TECH_LEF] [env_list CELL_LEFS] [env_list CHECK_LEFS] [env_list MACRO_LEFS] $extra_lefs $def_file] {
        if {![file readable $file]} { stop "cannot read $file" }
    }
    if {[llength [env_list TECH_LEF]] != 1} { stop "TECH_LEF must name one technology LEF" }
    if {[catch {
        read_lef $::env(TECH_LEF)
        foreach lef [concat [env_list CELL_LEFS] [env_list CHECK_LEFS] [env_list MACRO_LEFS] $extra_lefs] { read_lef $lef }
        read_def $def_file
    } message]} {
        stop "cannot read $def_file: $message"
    }
    if {[env_list CHECK_EDIT] ne ""} { uplevel #0 [list source $::env(CHECK_EDIT)] }
    set block [ord::get_db_block]
    set ::unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set unplaced 0
    foreach inst [$block getInsts] { if {![$inst isPlaced]} { incr unplaced } }
    if {$unplaced > 0} { stop "$unplaced instances of [$block getName] are not placed" }
    return $block
}

proc um {dbu} { expr {double($dbu) / $::unit} }

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------

# Logic cells by flavour, from the kit's master names (_ASAP7_75t_SL is
# SLVT). Fill, decap, taps and end caps are physical only and not counted,
# nor are macros and partitions.
proc flavour_counts {block} {
    set counts [dict create cells 0 SL 0 L 0 R 0 SRAM 0]
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} continue
        if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour] || ![dict exists $counts $flavour]} {
            lappend unknown [$master getName]
            continue
        }
        dict incr counts cells
        dict incr counts $flavour
    }
    if {[llength $unknown]} { stop "no threshold flavour in the names of [llength $unknown] cells: [lrange [lsort -unique $unknown] 0 2]" }
    return $counts
}

proc share {counts} {
    set cells [dict get $counts cells]
    expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}
}

proc judge_slvt {name counts} {
    set cells [dict get $counts cells]
    judge $name [expr {$cells > 0 && [share $counts] <= $::target(slvt)}] \
        [format "%.1f%% SLVT, limit %.1f%%: %d of %d cells (LVT %d, RVT %d, SRAM %d)" [share $counts] $::target(slvt) \
            [dict get $counts SL] $cells [dict get $counts L] [dict get $counts R] [dict get $counts SRAM]]
}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

if {$level eq "partition"} {
    set block [read_level $def {}]
    puts "[$block getName] from $def"

    # Utilization counts standard cells, taps and macros over the core,
    # without padding or fill.
    set core [$block getCoreArea]
    set core_width  [um [$core dx]]
    set core_height [um [$core dy]]
    set core_area   [expr {$core_width * $core_height}]
    set area [dict create cells 0.0 taps 0.0 macros 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type eq "CORE_SPACER"} continue
        set kind [expr {[$master isBlock] ? "macros" : ($type eq "CORE_WELLTAP" ? "taps" : "cells")}]
        dict set area $kind [expr {[dict get $area $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
    if {$core_area <= 0 || $used <= 0} { stop "no core area or no cells in [$block getName]" }
    set utilization [expr {100.0 * $used / $core_area}]
    judge "utilization" [expr {$utilization >= $target(utilization_low) && $utilization <= $target(utilization)}] \
        [format "%.1f%%, target %.1f%% (%.1f to %.1f%%): cells %.1f, taps %.1f, macros %.1f um2 over a %.3f x %.3f um core" \
            $utilization $target(utilization) $target(utilization_low) $target(utilization) \
            [dict get $area cells] [dict get $area taps] [dict get $area macros] $core_width $core_height]

    # The outline that the target gives: the same core height and margins,
    # the width rounded up to a common multiple of the site width and the M5
    # pitch, as the floorplan does.
    set site  [[[lindex [$block getRows] 0] getSite] getWidth]
    set pitch [[[ord::get_db_tech] findLayer M5] getPitch]
    set a $site
    set b $pitch
    while {$b} { lassign [list $b [expr {$a % $b}]] a b }
    set step [um [expr {$site * $pitch / $a}]]
    set die [$block getDieArea]
    set margin_x [expr {[um [$die dx]] - $core_width}]
    set margin_y [expr {[um [$die dy]] - $core_height}]
    set new_width [expr {ceil($used / ($target(utilization) / 100.0) / $core_height / $step - 1e-9) * $step}]
    set new_die_width  [expr {$new_width + $margin_x}]
    set new_die_height [expr {$core_height + $margin_y}]
    note "outline at target" [format "core %.3f x %.3f um (%.1f%%), die %.3f x %.3f um, %.1f um2; now die %.3f x %.3f um" \
        $new_width $core_height [expr {100.0 * $used / ($new_width * $core_height)}] $new_die_width $new_die_height \
        [expr {$new_die_width * $new_die_height}] [um [$die dx]] [um [$die dy]]]

    judge_slvt "SLVT partition" [flavour_counts $block]
    finish
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The partition's cell mix comes from its own layout, read first; the
# database is then cleared for the top.
set lane_def [env_list CHECK_PARTITION_DEF]
set lane_lef [env_list CHECK_PARTITION_LEF]
if {$lane_def eq "" || $lane_lef eq ""} { stop "the top needs CHECK_PARTITION_DEF and CHECK_PARTITION_LEF" }
set lane_block  [read_level $lane_def {}]
set lane_name   [$lane_block getName]
set lane_counts [flavour_counts $lane_block]
puts "partition $lane_name from $lane_def: [dict get $lane_counts cells] cells"
ord::clear

set block [read_level $def [list $lane_lef]]
puts "[$block getName] from $def"

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_name} { lappend lanes $inst }
}
if {[llength $lanes] < 2} { stop "[llength $lanes] instances of $lane_name in [$block getName]" }

# Channels: the partitions stand in one row, and the widest gap between
# neighbours holds the centre. Its edges are the top's own cells placed
# there in the partition row, so each partition's channel to the centre is
# the empty room up to the first of them.
set boxes [lsort -integer -index 0 [lmap inst $lanes {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [string map {\\ {}} [$inst getName]]
}]]
set row_y1 [lindex [lindex $boxes 0] 1]
set row_y2 [lindex [lindex $boxes 0] 3]
foreach box $boxes {
    if {[lindex $box 1] != $row_y1 || [lindex $box 3] != $row_y2} { stop "the partitions do not stand in one row: [lindex $box 4]" }
}
set gaps {}
for {set index 1} {$index < [llength $boxes]} {incr index} {
    lappend gaps [expr {[lindex [lindex $boxes $index] 0] - [lindex [lindex $boxes [expr {$index - 1}]] 2]}]
}
set centre_index [lsearch -exact $gaps [tcl::mathfunc::max {*}$gaps]]
set centre_x1 [lindex [lindex $boxes $centre_index] 2]
set centre_x2 [lindex [lindex $boxes [expr {$centre_index + 1}]] 0]

set cells_x1 $centre_x2
set cells_x2 $centre_x1
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $row_y1 || [$box yMin] >= $row_y2} continue
    if {[$box xMin] < $centre_x1 || [$box xMax] > $centre_x2} continue
    set cells_x1 [expr {min($cells_x1, [$box xMin])}]
    set cells_x2 [expr {max($cells_x2, [$box xMax])}]
}
if {$cells_x1 >= $cells_x2} { stop "no top cell in the partition row between [lindex [lindex $boxes $centre_index] 4] and [lindex [lindex $boxes [expr {$centre_index + 1}]] 4]" }

set channels {}
for {set index 0} {$index < [llength $gaps]} {incr index} {
    set west [lindex [lindex $boxes $index] 4]
    set east [lindex [lindex $boxes [expr {$index + 1}]] 4]
    if {$index == $centre_index} {
        lappend channels [list "$west to centre" [um [expr {$cells_x1 - $centre_x1}]]]
        lappend channels [list "centre to $east" [um [expr {$centre_x2 - $cells_x2}]]]
    } else {
        lappend channels [list "$west to $east" [um [lindex $gaps $index]]]
    }
}
set widest [tcl::mathfunc::max {*}[lmap channel $channels {lindex $channel 1}]]
set wide_ones [lmap channel $channels {expr {[lindex $channel 1] > $target(channel) ? [format "%s %.2f um" {*}$channel] : [continue]}}]
judge "channels" [expr {$widest <= $target(channel)}] \
    [format "widest %.2f um, limit %.1f um; %d between partitions (%s um), centre cells from %.2f to %.2f um (%.2f and %.2f um from the partitions); over the limit: %s" \
        $widest $target(channel) [expr {[llength $gaps] - 1}] \
        [join [lsort -unique [lmap gap [lreplace $gaps $centre_index $centre_index] {format %.2f [um $gap]}]] /] \
        [um $cells_x1] [um $cells_x2] [um [expr {$cells_x1 - $centre_x1}]] [um [expr {$centre_x2 - $cells_x2}]] \
        [expr {[llength $wide_ones] ? [join $wide_ones {, }] : "none"}]]

# SLVT of the top's own cells, and of the block with every partition
# counted; the partition's own run judges the partition.
set top_counts [flavour_counts $block]
set block_counts [dict create]
foreach key [dict keys $top_counts] {
    dict set block_counts $key [expr {[dict get $top_counts $key] + [llength $lanes] * [dict get $lane_counts $key]}]
}
judge_slvt "SLVT top" $top_counts
judge_slvt "SLVT block" $block_counts
note "block cells" [format "%d of the top and %d x %d of %s (%.1f%% SLVT)" \
    [dict get $top_counts cells] [llength $lanes] [dict get $lane_counts cells] $lane_name [share $lane_counts]]

finish
