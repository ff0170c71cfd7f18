# ============================================================================
# check_rules.tcl    Manufacturability rule report on a level's DEF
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
    puts "check_rules $::level [file tail $::def]: $::passes passed, $::misses missed"
    exit [expr {$::misses > 0 || $::passes == 0}]
}

# A check that cannot read its inputs ends here, with a miss.
proc stop {detail} {
    judge "input" 0 $detail
    finish
}

# ----------------------------------------------------------------------------
# Rules of each level
# ----------------------------------------------------------------------------

set rule(pad_pins)  6
set rule(pad_sites) 1
switch $level {
    partition {
        set rule(clock_layers) {M5 M6}
        set rule(reserved)     {M6 5}
    }
    top {
        set rule(clock_layers) {M6 M7}
        set rule(reserved)     {M7 4}
        set rule(trace)        {M6 5}
    }
    default { stop "CHECK_LEVEL must be partition or top, not '$level'" }
}

# Wires of a clock net off its layer pair are accepted within this distance
# of one of the net's pins, which covers a via stack and its landing jogs
# down to a cell pin; anything farther is routing on the wrong layer.
set pin_reach 1.0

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
    return [ord::get_db_block]
}

proc layer_of {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} { stop "no layer $name in the technology" }
    return $layer
}

# Track centres of a layer across its preferred direction, in dbu.
proc track_centres {block layer_name} {
    set layer [layer_of $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL" || $grid eq ""} { stop "no $layer_name tracks in [$block getName]" }
    set centres [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    if {[llength $centres] == 0} { stop "no $layer_name tracks in [$block getName]" }
    return $centres
}

proc um {dbu} { format %.3f [expr {double($dbu) / $::unit}] }

# Names as written in the netlist, without DEF escapes.
proc plain {name} { string map {\\ {}} $name }

# ----------------------------------------------------------------------------
# Shapes on layers
# ----------------------------------------------------------------------------

# Layer names and boxes {x1 y1 x2 y2} of a via placed at x y, on the given
# layers only.
proc via_boxes {via x y layers} {
    set found {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        set name [$layer getName]
        if {$name in $layers} {
            lappend found $name [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $found
}

# Master shapes (pins and obstructions) on the given layers, cached by master.
proc master_boxes {master layers} {
    set key "[$master getName] $layers"
    if {[info exists ::master_cache($key)]} { return $::master_cache($key) }
    set found {}
    set boxes [$master getObstructions]
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] { set boxes [concat $boxes [$pin getGeometry]] }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $layers} continue
        lappend found [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set ::master_cache($key) $found
    return $found
}

# Master box placed by an instance in one of the orientations that the
# layouts use.
proc place_box {inst box} {
    lassign $box x1 y1 x2 y2
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    switch [$inst getOrient] {
        R0   { list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] }
        MY   { list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}] }
        MX   { list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}] }
        R180 { list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] }
        default { stop "[$inst getName] is placed in [$inst getOrient], which the shape trace does not turn" }
    }
}

# Every shape of the loaded design on the given layers, as a dict from layer
# name to a list of {x1 y1 x2 y2 owner}: special and signal wires with their
# vias, pins, cells and fill. Instances of skip_master are left out.
proc collect_shapes {block layers {skip_master ""}} {
    set shapes [dict create]
    foreach name $layers { dict set shapes $name {} }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set owner [$net getName]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    foreach {name rect} [via_boxes $via {*}[$box getViaXY] $layers] {
                        dict lappend shapes $name [concat $rect [list "$owner via"]]
                    }
                } elseif {[[$box getTechLayer] getName] in $layers} {
                    dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner]
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                foreach {name rect} [via_boxes $via {*}[$shape getViaXY] $layers] {
                    dict lappend shapes $name [concat $rect [list "$owner via"]]
                }
            } elseif {[[$shape getTechLayer] getName] in $layers} {
                dict lappend shapes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $owner]
            }
        }
    }
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ni $layers} continue
                dict lappend shapes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$term getName]"]
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $skip_master} continue
        foreach {name rect} [master_boxes $master $layers] {
            dict lappend shapes $name [concat [place_box $inst $rect] [list "cell [$inst getName]"]]
        }
    }
    foreach fill [$block getFills] {
        set layer [$fill getTechLayer]
        if {[$layer getName] ni $layers} continue
        set rect [$fill getRect]
        dict lappend shapes [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] fill]
    }
    return $shapes
}

# Shapes that come within spacing of a minimum-width wire centred on any of
# the lines (sorted centres in dbu), as a dict from centre to owners. A wire
# on the next track at minimum width only touches that band.
proc shapes_on_lines {lines shapes layer_name} {
    set layer [layer_of $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set hits [dict create]
    foreach entry $shapes {
        lassign $entry x1 y1 x2 y2 owner
        set low  [expr {($horizontal ? $y1 : $x1) - $reach}]
        set high [expr {($horizontal ? $y2 : $x2) + $reach}]
        set index [expr {[lsearch -bisect -integer $lines $low] + 1}]
        for {} {$index < [llength $lines]} {incr index} {
            set centre [lindex $lines $index]
            if {$centre >= $high} break
            if {$centre > $low} { dict lappend hits $centre [list $owner $x1 $y1 $x2 $y2] }
        }
    }
    return $hits
}

# Every n-th track of a layer, from track 0 of the die's grid, as
# {indexes centres}.
proc reserved_of {block layer_name every} {
    set centres [track_centres $block $layer_name]
    set indexes {}
    set chosen {}
    for {set index 0} {$index < [llength $centres]} {incr index $every} {
        lappend indexes $index
        lappend chosen [lindex $centres $index]
    }
    list $indexes $chosen [llength $centres]
}

proc describe_hits {hits centres axis limit} {
    set text {}
    foreach centre [lrange [lsort -integer [dict keys $hits]] 0 [expr {$limit - 1}]] {
        lassign [lindex [dict get $hits $centre] 0] owner x1 y1 x2 y2
        set index [lsearch -sorted -integer -exact $centres $centre]
        lappend text "track $index at $axis [um $centre] um by [plain $owner] ([um $x1] [um $y1] [um $x2] [um $y2])"
    }
    join $text "; "
}

# ----------------------------------------------------------------------------
# Partition shapes for the top's trace
# ----------------------------------------------------------------------------

# The partition's own layout is read first and reduced to its shapes on the
# top's checked layers and its reserved track centres, both relative to its
# origin, and the database is then cleared for the top.
lassign $rule(reserved) reserved_layer reserved_every
set layers [list $reserved_layer]
set lane_name ""
if {$level eq "top"} {
    lassign $rule(trace) trace_layer trace_every
    lappend layers $trace_layer
    set lane_def [env_list CHECK_PARTITION_DEF]
    set lane_lef [env_list CHECK_PARTITION_LEF]
    if {$lane_def eq "" || $lane_lef eq ""} { stop "the top needs CHECK_PARTITION_DEF and CHECK_PARTITION_LEF" }
    set lane_block [read_level $lane_def {}]
    set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set lane_name [$lane_block getName]
    set lane_die  [$lane_block getDieArea]
    if {[$lane_die xMin] != 0 || [$lane_die yMin] != 0} { stop "the partition's die does not start at its origin" }
    set lane_size [list [$lane_die xMax] [$lane_die yMax]]
    lassign [reserved_of $lane_block $trace_layer $trace_every] lane_indexes lane_reserved lane_tracks
    set lane_shapes [collect_shapes $lane_block $layers]
    puts "partition $lane_name from $lane_def: [llength [dict get $lane_shapes $trace_layer]] shapes on $trace_layer, [llength $lane_reserved] reserved tracks"
    ord::clear
}

set block [read_level $def [expr {$level eq "top" ? [list $lane_lef] : {}}]]
set tech  [ord::get_db_tech]
set unit  [expr {double([$tech getDbUnitsPerMicron])}]
set die   [$block getDieArea]
puts "[$block getName] from $def"

# ----------------------------------------------------------------------------
# Cell roles
# ----------------------------------------------------------------------------

# SRAMs are the masters of the macro LEFs.
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach lef [env_list MACRO_LEFS] {
        if {[$lib getName] eq [file rootname [file tail $lef]]} {
            foreach master [$lib getMasters] { lappend sram_masters [$master getName] }
        }
    }
}
if {[llength $sram_masters] == 0} { stop "no SRAM master read from MACRO_LEFS" }

# Signal inputs, outputs and clock inputs of a master, cached.
proc pins_of {master} {
    set name [$master getName]
    if {[info exists ::pin_cache($name)]} { return $::pin_cache($name) }
    set inputs {}
    set outputs {}
    set clocks {}
    foreach term [$master getMTerms] {
        set type [$term getSigType]
        if {$type in {POWER GROUND}} continue
        switch [$term getIoType] {
            INPUT  { if {$type eq "CLOCK"} { lappend clocks [$term getName] } else { lappend inputs [$term getName] } }
            OUTPUT { lappend outputs [$term getName] }
            default { lappend inputs [$term getName] }
        }
    }
    set ::pin_cache($name) [list $inputs $outputs $clocks]
}

proc is_repeater {master} {
    if {[$master isBlock]} { return 0 }
    lassign [pins_of $master] inputs outputs clocks
    expr {[llength $inputs] == 1 && [llength $outputs] == 1 && [llength $clocks] == 0}
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    return $nets
}

# Whether a net reaches a clock pin of a standard cell through repeaters.
proc reaches_clock_pin {net {depth 0}} {
    if {$depth > 32} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK"} { return 1 }
        set inst [$iterm getInst]
        if {[is_repeater [$inst getMaster]]} {
            foreach next [output_nets $inst] { if {[reaches_clock_pin $next [expr {$depth + 1}]]} { return 1 } }
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Clock nets above the leaf level
# ----------------------------------------------------------------------------

# Roots are the input ports that reach a clock pin through repeaters. The
# network runs on through repeaters and through clock-pin cells whose output
# reaches clock pins again (clock gates). A net is a leaf when every sink is
# the clock pin of a register or clock gate, or an SRAM clock pin.
set roots {}
set queue {}
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    if {[reaches_clock_pin $net]} {
        lappend roots [$term getName]
        lappend queue $net
    }
}
set leaf_nets {}
set upper_nets {}
array set seen {}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[info exists seen($net)]} continue
    set seen($net) 1
    set leaf 1
    foreach term [$net getBTerms] {
        if {[$term getIoType] ne "INPUT"} { set leaf 0 }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] in $sram_masters} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![$master isBlock]} {
            foreach next [output_nets $inst] {
                if {[reaches_clock_pin $next]} { lappend queue $next }
            }
            continue
        }
        set leaf 0
        if {[is_repeater $master]} { lappend queue {*}[output_nets $inst] }
    }
    if {$leaf} { lappend leaf_nets $net } else { lappend upper_nets $net }
}

judge "clock tree" [expr {[llength $upper_nets] > 0}] \
    "[llength $upper_nets] non-leaf and [llength $leaf_nets] leaf clock nets from [expr {[llength $roots] ? [join $roots {, }] : {no port}}]"

# Pin boxes of a net grown by the pin reach, in dbu.
proc pin_areas {net} {
    set grow [expr {round($::pin_reach * $::unit)}]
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
    return $areas
}

proc inside_any {x1 y1 x2 y2 areas} {
    foreach area $areas {
        lassign $area ax1 ay1 ax2 ay2
        if {$x1 >= $ax1 && $y1 >= $ay1 && $x2 <= $ax2 && $y2 <= $ay2} { return 1 }
    }
    return 0
}

proc add_length {name layer length} {
    upvar $name lengths
    if {[dict exists $lengths $layer]} { set length [expr {[dict get $lengths $layer] + $length}] }
    dict set lengths $layer $length
}

# Wire length by layer (um) of a net, and the shapes off the allowed layers
# that lie beyond pin reach. An empty allowed list only measures.
proc wire_use {net allowed} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set areas [expr {[llength $allowed] ? [pin_areas $net] : {}}]
    set lengths [dict create]
    set stray {}
    set near 0.0
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            set length 0.0
        } else {
            set names [list [[$shape getTechLayer] getName]]
            set length [expr {max($x2 - $x1, $y2 - $y1) / $::unit}]
            add_length lengths [lindex $names 0] $length
        }
        if {[llength $allowed] == 0} continue
        set off 0
        foreach name $names { if {$name ni $allowed} { set off 1 } }
        if {!$off} continue
        if {[inside_any $x1 $y1 $x2 $y2 $areas]} {
            set near [expr {$near + $length}]
        } else {
            lappend stray [list [join $names -] $x1 $y1 $x2 $y2]
        }
    }
    list $lengths $stray $near
}

set unrouted {}
set strays {}
set stray_nets {}
set upper_length [dict create]
set near_length 0.0
foreach net $upper_nets {
    set use [wire_use $net $rule(clock_layers)]
    if {[llength $use] == 0} { lappend unrouted [$net getName]; continue }
    lassign $use lengths stray near
    dict for {layer_name length} $lengths { add_length upper_length $layer_name $length }
    set near_length [expr {$near_length + $near}]
    if {[llength $stray]} {
        lappend stray_nets [$net getName]
        foreach item $stray { lappend strays [concat [list [$net getName]] $item] }
    }
}

proc layer_summary {lengths} {
    if {[dict size $lengths] == 0} { return "no wires" }
    set text {}
    foreach name [lsort -dictionary [dict keys $lengths]] { lappend text [format "%s %.1f um" $name [dict get $lengths $name]] }
    join $text ", "
}

set routed [expr {[llength $upper_nets] - [llength $unrouted]}]
judge "clock routed" [expr {[llength $upper_nets] > 0 && [llength $unrouted] == 0}] \
    "$routed of [llength $upper_nets] non-leaf clock nets routed [lmap name [lrange $unrouted 0 2] {plain $name}]"
set first_strays [lmap item [lrange $strays 0 2] {
    lassign $item stray_net stray_layers x1 y1
    format "%s on %s at (%s %s)" [plain $stray_net] $stray_layers [um $x1] [um $y1]
}]
judge "clock layers" [expr {[llength $strays] == 0}] \
    [format "non-leaf wires on %s only; by layer %s; off the pair %.1f um within %.1f um of pins, and %d shapes on %d nets farther %s" \
        [join $rule(clock_layers) -] [layer_summary $upper_length] $near_length $pin_reach \
        [llength $strays] [llength $stray_nets] [join $first_strays {, }]]

set leaf_length [dict create]
set leaf_routed 0
foreach net $leaf_nets {
    set use [wire_use $net {}]
    if {[llength $use] == 0} continue
    incr leaf_routed
    dict for {layer_name length} [lindex $use 0] { add_length leaf_length $layer_name $length }
}
note "leaf clock layers" "$leaf_routed of [llength $leaf_nets] leaf nets routed: [layer_summary $leaf_length]"

# ----------------------------------------------------------------------------
# Padding of cells with many signal pins
# ----------------------------------------------------------------------------

# Padding is placement room kept free beside the cell. Fill and decap cells
# (CORE SPACER) go into whatever sites placement leaves empty, padding
# sites included, so they are not neighbours. Every other cell is, well
# taps, macros and partitions included.
set rows [$block getRows]
if {[llength $rows] == 0} { stop "no rows in [$block getName]" }
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_bottoms [lsort -integer -unique [lmap row $rows {lindex [$row getOrigin] 1}]]

set occupants [dict create]
set wide {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} { incr unplaced; continue }
    set box [$inst getBBox]
    set first [expr {[lsearch -bisect -integer $row_bottoms [$box yMin]]}]
    if {$first < 0} { set first 0 }
    for {set index $first} {$index < [llength $row_bottoms]} {incr index} {
        set bottom [lindex $row_bottoms $index]
        if {$bottom >= [$box yMax]} break
        if {$bottom + $row_height <= [$box yMin]} continue
        dict lappend occupants $bottom [list [$box xMin] [$box xMax] $inst]
    }
    if {[$master isCore]} {
        lassign [pins_of $master] inputs outputs clocks
        if {[llength $inputs] + [llength $outputs] + [llength $clocks] >= $rule(pad_pins)} { lappend wide $inst }
    }
}
if {$unplaced > 0} { stop "$unplaced instances are not placed" }

foreach inst $wide { set is_wide($inst) 1 }
set crowded {}
set gap [expr {$rule(pad_sites) * $site_width}]
dict for {bottom cells} $occupants {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    set reach -1
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $cells $index] x1 x2 inst
        # reach is the furthest right edge of the cells before this one.
        set left_clear [expr {$reach <= $x1 - $gap}]
        set reach [expr {max($reach, $x2)}]
        if {![info exists is_wide($inst)]} continue
        set right_clear [expr {$index == $count - 1 || [lindex [lindex $cells [expr {$index + 1}]] 0] >= $x2 + $gap}]
        if {!$left_clear || !$right_clear} { lappend crowded [$inst getName] }
    }
}
set crowded [lsort -unique $crowded]
judge "padding" [expr {[llength $crowded] == 0}] \
    "[llength $wide] cells with $rule(pad_pins) or more signal pins, [llength $crowded] without $rule(pad_sites) free site ([um $site_width] um) on each side [lmap name [lrange $crowded 0 2] {plain $name}]"

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------

# At the top, each partition's own shapes stand in for its abstract.
lassign [reserved_of $block $reserved_layer $reserved_every] indexes centres total
set shapes [collect_shapes $block $layers $lane_name]
foreach inst [$block getInsts] {
    if {$lane_name eq "" || [[$inst getMaster] getName] ne $lane_name} continue
    lassign [$inst getLocation] lane_x lane_y
    dict for {layer_name entries} $lane_shapes {
        foreach entry $entries {
            lassign $entry x1 y1 x2 y2 owner
            dict lappend shapes $layer_name [list [expr {$x1 + $lane_x}] [expr {$y1 + $lane_y}] [expr {$x2 + $lane_x}] [expr {$y2 + $lane_y}] "[$inst getName] $owner"]
        }
    }
}
set hits [shapes_on_lines $centres [dict get $shapes $reserved_layer] $reserved_layer]
set axis [expr {[[layer_of $reserved_layer] getDirection] eq "HORIZONTAL" ? "y" : "x"}]
judge "reserved $reserved_layer" [expr {[dict size $hits] == 0}] \
    [format "one track in %d, %d of %d (%.1f%%): indexes %d to %d, %s %s to %s um; %d shapes on %s, %d tracks blocked. %s" \
        $reserved_every [llength $centres] $total [expr {100.0 * [llength $centres] / $total}] \
        [lindex $indexes 0] [lindex $indexes end] $axis [um [lindex $centres 0]] [um [lindex $centres end]] \
        [llength [dict get $shapes $reserved_layer]] $reserved_layer [dict size $hits] \
        [describe_hits $hits [track_centres $block $reserved_layer] $axis 3]]

# ----------------------------------------------------------------------------
# Reserved M6 tracks traced across the top
# ----------------------------------------------------------------------------

# Each partition's reserved tracks, placed at its location, give the lines
# to trace. Along each, every shape from the west edge of the die to the
# east edge counts: the top's own wires, channels and centre included, and
# each partition's own layout in place of its abstract.
if {$level eq "top"} {
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $lane_name} { lappend lanes $inst }
    }
    if {[llength $lanes] == 0} { stop "no instance of $lane_name in [$block getName]" }
    set turned {}
    set resized {}
    foreach inst $lanes {
        if {[$inst getOrient] ne "R0"} { lappend turned [$inst getName] }
        set master [$inst getMaster]
        if {[list [$master getWidth] [$master getHeight]] ne $lane_size} { lappend resized [$inst getName] }
    }
    judge "partition views" [expr {[llength $turned] == 0 && [llength $resized] == 0}] \
        "[llength $lanes] instances of $lane_name, [llength $turned] not in orientation N, [llength $resized] whose abstract differs from the partition's die"

    set lines {}
    foreach inst $lanes {
        lassign [$inst getLocation] lane_x lane_y
        foreach centre $lane_reserved { lappend lines [expr {$centre + $lane_y}] }
    }
    set lines [lsort -integer -unique $lines]

    # Place of an x along the row, for the report.
    set spans [lsort -integer -index 0 [lmap inst $lanes {list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]}]]
    proc place_of {x} {
        set previous "west edge"
        foreach span $::spans {
            lassign $span x1 x2 name
            if {$x < $x1} { return "between $previous and [plain $name]" }
            if {$x <= $x2} { return "in [plain $name]" }
            set previous [plain $name]
        }
        return "between $previous and the east edge"
    }

    set top_centres [track_centres $block $trace_layer]
    set off_grid 0
    set top_indexes {}
    foreach line $lines {
        set index [lsearch -sorted -integer -exact $top_centres $line]
        if {$index < 0} { incr off_grid } else { lappend top_indexes $index }
    }
    set steps [lsort -unique [lmap a [lrange $top_indexes 0 end-1] b [lrange $top_indexes 1 end] {expr {$b - $a}}]]
    set hits [shapes_on_lines $lines [dict get $shapes $trace_layer] $trace_layer]
    set blocked {}
    foreach line [lrange [lsort -integer [dict keys $hits]] 0 2] {
        lassign [lindex [dict get $hits $line] 0] owner x1 y1 x2 y2
        lappend blocked "y [um $line] um [place_of [expr {($x1 + $x2) / 2}]] by [plain $owner] (x [um $x1] to [um $x2])"
    }
    judge "$trace_layer trace" [expr {[dict size $hits] == 0 && $off_grid == 0 && [llength $lines] == [llength $lane_reserved]}] \
        [format "%d lines from %d partitions' reserved %s tracks: top tracks %s to %s (steps %s), y %s to %s um, x %s to %s um; %d off the top's grid, %d blocked %s" \
            [llength $lines] [llength $lanes] $trace_layer [lindex $top_indexes 0] [lindex $top_indexes end] [join $steps /] \
            [um [lindex $lines 0]] [um [lindex $lines end]] [um [$die xMin]] [um [$die xMax]] $off_grid [dict size $hits] [join $blocked {; }]]
}

# ----------------------------------------------------------------------------
# Reserved tracks in the abstract
# ----------------------------------------------------------------------------

# The level's hand-off abstract must leave the same tracks open from edge to
# edge. Every obstruction and pin shape of it that comes within spacing of
# a minimum-width wire on a reserved track counts, wherever it lies along
# the track. Abstract coordinates count from the die's lower left corner.
proc abstract_boxes {master layers} {
    set found {}
    set boxes [lmap box [$master getObstructions] {list $box obstruction}]
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] { lappend boxes [list $box "pin [$term getName]"] }
        }
    }
    foreach item $boxes {
        lassign $item box owner
        if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} { stop "[$master getName]: a via of the abstract has no technology via" }
            foreach {name rect} [via_boxes $via {*}[$box getViaXY] $layers] {
                dict lappend found $name [concat $rect [list "$owner via"]]
            }
            continue
        }
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $layers} continue
        dict lappend found [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner]
    }
    return $found
}

set abstract [env_list CHECK_ABSTRACT]
if {$abstract eq ""} { stop "CHECK_ABSTRACT must name the level's abstract" }
if {![file readable $abstract]} { stop "cannot read $abstract" }
if {[$die xMin] != 0 || [$die yMin] != 0} { stop "the die of [$block getName] does not start at its origin" }
if {[catch {read_lef $abstract} message]} { stop "cannot read $abstract: $message" }
set abstract_master [[ord::get_db] findMaster [$block getName]]
if {$abstract_master eq "NULL" || $abstract_master eq ""} { stop "$abstract holds no macro [$block getName]" }
set abstract_size [list [$abstract_master getWidth] [$abstract_master getHeight]]
if {$abstract_size ne [list [$die xMax] [$die yMax]]} {
    stop "$abstract is [um [lindex $abstract_size 0]] by [um [lindex $abstract_size 1]] um, the die [um [$die xMax]] by [um [$die yMax]] um"
}
set abstract_shapes [abstract_boxes $abstract_master $layers]

set abstract_rules [list $reserved_layer $centres]
if {$level eq "top"} { set abstract_rules [list $trace_layer $lines $reserved_layer $centres] }
foreach {layer_name tracks} $abstract_rules {
    set entries [expr {[dict exists $abstract_shapes $layer_name] ? [dict get $abstract_shapes $layer_name] : {}}]
    set hits [shapes_on_lines $tracks $entries $layer_name]
    set blocking {}
    dict for {centre owners} $hits { foreach owner $owners { lappend blocking $owner } }
    set axis [expr {[[layer_of $layer_name] getDirection] eq "HORIZONTAL" ? "y" : "x"}]
    judge "abstract $layer_name" [expr {[dict size $hits] == 0}] \
        [format "%s: %d shapes on %s, %d on reserved tracks, %d of %d reserved tracks blocked. %s" \
            [file tail $abstract] [llength $entries] $layer_name [llength [lsort -unique $blocking]] \
            [dict size $hits] [llength $tracks] [describe_hits $hits [track_centres $block $layer_name] $axis 3]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

finish
