# ============================================================================
# cts.tcl            caliban_dsk clock trees and repair
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/place.tcl
source flow/lib/cts.tcl

load_stage place {SS FF}
read_constraints
set_routing_layers -signal M2-M7 -clock M6-M7
run_hook cts

# Padding is not kept in the database, so each stage that places sets it.
pad_wide_cells 6 1

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The trunk runs east and west along the north strip on M6, and the drops
# into the partitions' clock pins are counted with the partitions' own
# insertion delay from their timing models.
set_wire_rc -clock -layer M6

# The skew is bounded at 25 ps: unbounded, the tree spent skew on timing and
# left 172 of the 2,067 slice output registers more than 5% of the period
# from the mean clock arrival, against the port budgets.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels -max_skew 25
set_propagated_clock [all_clocks]

separate_leaf_loads BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The tree builder counts a partition's insertion delay to its latest
# register, the model's max_clock_tree_path. On one run the partitions'
# registers came 17 ps (FF) and 30 ps (SS) before the top's on average, so
# the member inputs read hold 12 ps better at the top than across the
# hierarchy, and the partitions' SRAM clocks set the skew across it. Each
# partition clock pin gets a buffer of its own, which takes up the gap.
set db_block [ord::get_db_block]
set partition_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach lane [instances_of deskew_lane] {
    set pin [$lane findITerm clk]
    set tree_net [$pin getNet]
    set buffer [odb::dbInst_create $db_block $partition_buffer clkbuf_partition_$index]
    set drop [odb::dbNet_create $db_block clknet_partition_$index]
    $drop setSigType CLOCK
    [$buffer findITerm A] connect $tree_net
    $pin disconnect
    $pin connect $drop
    [$buffer findITerm Y] connect $drop
    lassign [$pin getAvgXY] found x y
    $buffer setLocation $x [expr {[[$lane getBBox] yMax] + [dbu 1.0]}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    incr index
}
puts "partition clock pins: $index buffers"
detailed_placement

# ----------------------------------------------------------------------------
# Late gated branches
# ----------------------------------------------------------------------------

# The tree builder balances a gated branch only down to its gate, and the
# buffer that takes a gate's pin off a tree net adds a stage. On one run a
# gated group came 18 ps after every register without a gate, and the skew
# across the hierarchy read 138.1 ps against 120. Where a gate's registers
# are clocked more than 10 ps after the latest register without a gate, and
# such a buffer drives the gate, the buffer is driven from one level higher.
proc registers_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf* [$inst getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend pins {*}[registers_below [$output getNet]] }
            }
        } else {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

proc latest_arrival {pins} {
    set latest -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} { set latest [expr {max($latest, $arrival)}] }
    }
    return $latest
}

estimate_parasitics -placement
set gated {}
set gate_arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set names [registers_below [[$inst findITerm GCLK] getNet]]
    if {[llength $names] == 0} continue
    set pins [get_pins $names]
    foreach pin $pins { dict set gated [get_full_name $pin] 1 }
    lappend gate_arrivals [list $inst [latest_arrival $pins] $pins]
}
set ungated {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[dict exists $gated [get_full_name $pin]]} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "deskew_lane"} continue
    lappend ungated $pin
}
set ungated_latest [latest_arrival $ungated]
set hoisted 0
foreach entry $gate_arrivals {
    lassign $entry gate arrival pins
    if {$arrival <= $ungated_latest + 10.0} continue
    set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_leaf_split_* [[$driver getInst] getName]]} continue
    set input [[$driver getInst] findITerm A]
    set source [parent_clock_net [$input getNet]]
    if {$source eq [$input getNet]} continue

    set tree_net [$input getNet]
    $input disconnect
    $input connect $source

    # One level up can be far up the tree: the move stays only where it
    # brings the gate's registers nearer the latest register without a gate.
    estimate_parasitics -placement
    set moved_arrival [latest_arrival $pins]
    if {abs($moved_arrival - $ungated_latest) >= $arrival - $ungated_latest} {
        $input disconnect
        $input connect $tree_net
        puts [format "late gate: %s at %.1f ps kept, %.1f ps from one level up" [$gate getName] $arrival $moved_arrival]
        continue
    }
    incr hoisted
    puts [format "late gate: %s at %.1f ps, latest without a gate %.1f ps" [$gate getName] $arrival $ungated_latest]
}
puts "late gates: $hoisted buffers driven from one level higher"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold margin of 5 ps: at the ends that meet hold narrowly, the placement
# estimate read hold within 4.3 ps of sign-off at 99% of them.
repair_after_tree 5

report_stage_timing cts
report_clock_stage cts
report_cell_mix cts
report_design_area

check_supplies
save_stage cts
