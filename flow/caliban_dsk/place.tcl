# ============================================================================
# place.tcl          caliban_dsk placement and scan stitching
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/place.tcl

load_stage pdn
read_constraints
set_routing_layers -signal M2-M7 -clock M6-M7
run_hook place

# ----------------------------------------------------------------------------
# Transport stages
# ----------------------------------------------------------------------------

# The stage that meets each partition (the first stage of words and status,
# the last of commands and settings) stands in the north strip right over
# it, so that the partition's port budgets hold. The other stage stands two
# thirds of the way to the centre, which splits the run into hops of about
# the same length: the one from that stage to the crossbar or the engine
# is a third, the partition's own budget covers the short first one.
# The middle stages of status, commands and settings stand in a band 10 um
# wide on the centre's side of the word stage's region: the engine's
# decision reads the status stage through 575 ps of logic, and from the
# word stage's region the last hop of member 7 missed setup by 2.3 ps at
# sign-off.
set lanes [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [instances_of deskew_lane]]
set die_centre [expr {[um [[[ord::get_db_block] getDieArea] xMax]] / 2}]
set strip_top  [um [[[ord::get_db_block] getCoreArea] yMax]]
set edge_depth 16.0
set hop_half   15.0
set control_width 10.0
set member 0
foreach lane $lanes {
    set box [$lane getBBox]
    set lane_x1 [um [$box xMin]]
    set lane_x2 [um [$box xMax]]
    set lane_y2 [um [$box yMax]]
    set edge {}
    set middle {}
    set control {}
    foreach {pipe outward} {u_word_pipe 1 u_status_pipe 1 u_command_pipe 0 u_settings_pipe 0} {
        lappend edge "g_lane\[$member\].$pipe.g_stage\[[expr {$outward ? 0 : 1}]\]."
        set stage "g_lane\[$member\].$pipe.g_stage\[[expr {$outward ? 1 : 0}]\]."
        if {$pipe eq "u_word_pipe"} { lappend middle $stage } else { lappend control $stage }
    }
    place_region "lane_${member}_edge" $edge [list [list $lane_x1 $lane_y2 $lane_x2 [expr {$lane_y2 + $edge_depth}]]]
    set source [expr {($lane_x1 + $lane_x2) / 2}]
    set x [expr {$source + 2.0 / 3.0 * ($die_centre - $source)}]
    place_region "lane_${member}_middle" $middle [list [list [expr {$x - $hop_half}] $lane_y2 [expr {$x + $hop_half}] $strip_top]]
    set inward [expr {$x < $die_centre ? 1 : -1}]
    set control_x1 [expr {$x + $inward * $hop_half}]
    set control_x2 [expr {$control_x1 + $inward * $control_width}]
    place_region "lane_${member}_control" $control [list [list [expr {min($control_x1, $control_x2)}] $lane_y2 [expr {max($control_x1, $control_x2)}] $strip_top]]
    incr member
}

# ----------------------------------------------------------------------------
# Word registers over the partition pins
# ----------------------------------------------------------------------------

# Each bit of the first word stage stands in the rows right over the
# partition pin that drives it, at the nearest free place in a few rows.
# Left to the placer, the stage of the partitions nearest the centre piled
# up at the end of its placement region nearest the centre, against the
# middle stage of the next partition out, where the whole bus and the buses
# passing over it met in a few microns and global routing overflowed.
proc align_word_registers {lane levels} {
    set block [ord::get_db_block]
    set lane_box [$lane getBBox]
    set site_width [dbu 0.054]
    set margin $site_width

    # The first row levels over the partition, each with its row segments
    set level_rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < [$lane_box yMax] || [$box xMax] < [$lane_box xMin] || [$box xMin] > [$lane_box xMax]} continue
        dict lappend level_rows [$box yMin] $row
    }
    set heights [lrange [lsort -integer [dict keys $level_rows]] 0 [expr {$levels - 1}]]
    if {[llength $heights] < $levels} { error "place: fewer than $levels rows over [$lane getName]" }

    # Cells already in those rows (taps), as x intervals per level
    set taken [dict create]
    foreach y $heights { dict set taken $y {} }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach y $heights {
            if {[$box yMin] <= $y && [$box yMax] > $y} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
        }
    }

    # Bits in the order of their pins from west to east; each takes the
    # nearest free place over its pin in any of the rows.
    set bits [llength [lsearch -all [lmap term [[$lane getMaster] getMTerms] {$term getName}] {out_data*}]]
    set order {}
    for {set bit 0} {$bit < $bits} {incr bit} {
        set pin [$lane findITerm "out_data\[$bit\]"]
        set pin_box [$pin getBBox]
        lappend order [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $bit $pin]
    }
    set placed 0
    set moved 0
    set flops_placed {}
    foreach entry [lsort -integer -index 0 $order] {
        lassign $entry centre bit pin
        set flops {}
        foreach iterm [[$pin getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend flops [$iterm getInst]
            }
        }
        if {[llength $flops] != 1} { error "place: [$lane getName]/out_data\[$bit\] drives [llength $flops] scan flops" }
        set flop [lindex $flops 0]
        set width [[$flop getMaster] getWidth]
        set found 0
        for {set step 0} {$step <= 40 && !$found} {incr step} {
            foreach sign {1 -1} {
                if {$found || ($step == 0 && $sign < 0)} continue
                foreach y $heights {
                    set segment [lindex [dict get $level_rows $y] 0]
                    set origin [lindex [$segment getOrigin] 0]
                    set want [expr {$centre - $width / 2}]
                    set x [expr {$origin + (round(double($want - $origin) / $site_width) + $sign * $step) * $site_width}]
                    set row ""
                    foreach segment [dict get $level_rows $y] {
                        set box [$segment getBBox]
                        if {$x >= [$box xMin] && $x + $width <= [$box xMax]} { set row $segment }
                    }
                    if {$row eq ""} continue
                    set fits 1
                    foreach span [dict get $taken $y] {
                        if {$x < [lindex $span 1] + $margin && $x + $width + $margin > [lindex $span 0]} { set fits 0; break }
                    }
                    if {$fits} { set found 1; break }
                }
            }
        }
        if {!$found} { error "place: no room for [$flop getName] over [$lane getName]" }
        if {$step > 1} { incr moved }
        $flop setOrient [$row getOrient]
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
        dict lappend taken $y [list $x [expr {$x + $width}]]
        incr placed
        lappend flops_placed $flop
    }
    # Global placement keeps other cells out of these rows, which could not
    # be legalised in the gaps.
    set top [expr {[lindex $heights end] + [[[lindex [dict get $level_rows [lindex $heights end]] 0] getSite] getHeight]}]
    [odb::dbBlockage_create $block [$lane_box xMin] [lindex $heights 0] [$lane_box xMax] $top] setSoft
    puts "place: $placed word registers over the pins of [$lane getName] in $levels rows, $moved more than a site off"
    return $flops_placed
}

set aligned {}
foreach lane $lanes { lappend aligned {*}[align_word_registers $lane 8] }

# Legal placement moves those that stand on blocked supply shapes, and then
# they are fixed for the rest of placement.
detailed_placement
foreach flop $aligned { $flop setPlacementStatus FIRM }

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------

pad_wide_cells 6 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Chains are stitched by location once the cells have places, then placed
# again in the same run so that the new scan wires count. The partitions
# stand in member order from west to east.
global_placement -density 0.70 -skip_io
stitch_top_chains $lanes 20.0 32

# The crossbar's muxes and output registers crowd the middle of the centre,
# where the first routed run left its only router violations at 118% of the
# routing room. Routability-driven placement at a lower density spreads them.
# The top's cells fill about 4% of its core; at a density of 0.60 the
# crossbar and the edge stages of the inner partitions still packed to 65
# to 84% in places, where the flops' M2 pins took the tracks of the buses
# passing over them.
place_design 0.45 -routability_driven

# Port buffering leaves out the scan inputs and cfg_rst_n, and each scan
# input runs the length of the block to its chain's first flop. Each gets a
# buffer beside its pin once the cells are placed, held there by legal
# placement, and design repair then drives the wire beyond it.
set core_west [um [[[ord::get_db_block] getCoreArea] xMin]]
set input_buffers {}
foreach port [concat [port_bits scan_in*] [port_bits cfg_rst_n]] {
    set term [[ord::get_db_block] findBTerm $port]
    lassign [$term getFirstPinLocation] found x y
    regsub -all {[^A-Za-z0-9]+} $port _ name
    set name [string trimright $name _]
    set inserted [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name input_$name -net_name input_$name -location [list [expr {$core_west + 1.0}] [um $y]]]
    dict set input_buffers $port [get_full_name $inserted]
}

# The top-only chains start at the east end, so each scan input crosses the
# block to its first flop. Design repair leaves these long nets alone, so
# they get repeaters every 100 um along the straight line.
proc add_repeaters {net spacing master prefix} {
    set block [ord::get_db_block]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
    lassign [$driver getAvgXY] found x1 y1
    lassign [$load getAvgXY] found x2 y2
    set count [expr {int((abs($x2 - $x1) + abs($y2 - $y1)) / [dbu $spacing])}]
    set cell [[ord::get_db] findMaster $master]
    set from $net
    for {set index 1} {$index <= $count} {incr index} {
        set buffer [odb::dbInst_create $block $cell ${prefix}_$index]
        [$buffer findITerm A] connect $from
        set from [odb::dbNet_create $block ${prefix}_net_$index]
        [$buffer findITerm Y] connect $from
        set share [expr {double($index) / ($count + 1)}]
        $buffer setLocation [expr {int($x1 + $share * ($x2 - $x1))}] [expr {int($y1 + $share * ($y2 - $y1))}]
        $buffer setPlacementStatus PLACED
    }
    if {$count > 0} {
        $load disconnect
        $load connect $from
    }
    return $count
}

set repeaters 0
foreach port [port_bits scan_in*] {
    regsub -all {[^A-Za-z0-9]+} $port _ name
    set name [string trimright $name _]
    set buffer [[ord::get_db_block] findInst [dict get $input_buffers $port]]
    if {$buffer eq "NULL"} { error "place: no input buffer for $port" }
    set net [[$buffer findITerm Y] getNet]
    incr repeaters [add_repeaters $net 100.0 BUFx4_ASAP7_75t_L repeater_$name]
}
puts "scan repeaters: $repeaters"
detailed_placement

# With test_mode held at 0, its nets get no wire estimate and carry no slew,
# so design repair passes them by, though one of them runs from the centre
# to the west end of the south strip. Repair runs with test_mode free.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement
estimate_parasitics -placement

report_stage_timing place
report_cell_mix place
report_design_area

check_supplies
save_stage place

report_congestion place

# The north strip at its widest cuts, on each side of the centre.
set lane_boxes [lsort -real -index 0 [lmap lane $lanes {
    set box [$lane getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]]
set strip_y1 [lindex [lindex $lane_boxes 0] 3]
set strip_y2 [um [[[ord::get_db_block] getDieArea] yMax]]
report_cut "west of the centre" [lindex [lindex $lane_boxes 3] 2] $strip_y1 $strip_y2 {M4 M6}
report_cut "east of the centre" [lindex [lindex $lane_boxes 4] 0] $strip_y1 $strip_y2 {M4 M6}
