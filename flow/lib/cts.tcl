# ============================================================================
# cts.tcl            Clock tree, macro clock pins and repair after the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers that feed them, and their 50 ps hold would then take
# several buffers on every input. Their clock pins are taken off the net
# before the tree is built and joined to the register tree afterwards.
proc detach_macro_clocks {master pin} {
    set detached {}
    foreach inst [instances_of $master] {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend detached [list $iterm [$net getName]]
        $iterm disconnect
    }
    return $detached
}

# Each macro clock pin gets a buffer of its own beside the pin, driven from
# the nearest tree buffer at the given depth under its old net (1 is the root
# buffer). The SRAM's clock pin loads like forty flops, so without its own
# buffer it would slow the registers on the same net. A depth above the
# leaves clocks the SRAM ahead of the registers that feed it, which its
# 50 ps hold time needs. Branches behind clock gates are not followed.
proc attach_macro_clocks {detached depth buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set index 0
    foreach entry $detached {
        lassign $entry iterm root_name
        lassign [$iterm getAvgXY] found pin_x pin_y
        set best ""
        set best_distance 0
        foreach output [tree_buffer_outputs [$block findNet $root_name] $depth] {
            lassign [[$output getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $output
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "cts: no tree buffer at depth $depth under $root_name for [[$iterm getInst] getName]" }

        set driver [odb::dbInst_create $block $master clkbuf_macro_$index]
        set net [odb::dbNet_create $block clknet_macro_$index]
        $net setSigType CLOCK
        [$driver findITerm A] connect [$best getNet]
        [$driver findITerm Y] connect $net
        $iterm connect $net
        $driver setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
        $driver setPlacementStatus PLACED
        incr index
        puts [format "macro clock: %s on its own %s from %s, %.1f um away" \
            [[$iterm getInst] getName] $buffer [[$best getNet] getName] [um $best_distance]]
    }
}

# Output pins of the tree's buffers at one depth below a net.
proc tree_buffer_outputs {net depth} {
    set level [list $net]
    for {set step 1} {$step <= $depth} {incr step} {
        set outputs {}
        foreach current $level {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match clkbuf* [$inst getName]]} continue
                set output [clock_buffer_output $inst]
                if {$output ne ""} { lappend outputs $output }
            }
        }
        set level [lmap output $outputs { $output getNet }]
    }
    return $outputs
}

proc clock_buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------------

# The router keeps to the clock layers only the clock nets that reach no
# clock pin of a register, clock gate or block, so a tree net that drives
# both tree buffers and such pins would be routed on the signal layers.
# The pins of each such net move behind a buffer of their own, placed at
# their centre, and the tree net above drives buffers alone. The new buffer
# is driven from the net one level up, in place of the old driver, because
# the tree builder hangs clock gates high on purpose to allow for the tree
# behind them, and a buffer added below would make those branches late.
proc separate_leaf_loads {buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set index 0
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} continue
        set buffers 0
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[string match clkbuf* [[$iterm getInst] getName]]} {
                incr buffers
            } else {
                lappend sinks $iterm
            }
        }
        if {$buffers == 0 || [llength $sinks] == 0} continue

        set x 0
        set y 0
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set x [expr {int($x / [llength $sinks])}]
        set y [expr {int($y / [llength $sinks])}]

        set source [parent_clock_net $net]
        set driver [odb::dbInst_create $block $master clkbuf_leaf_split_$index]
        set leaf [odb::dbNet_create $block clknet_leaf_split_$index]
        $leaf setSigType CLOCK
        [$driver findITerm A] connect $source
        [$driver findITerm Y] connect $leaf
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $leaf
        }
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        incr index
    }
    puts "leaf nets: $index tree nets with pins of their own given a buffer"
}

# The net that feeds the tree buffer driving a net, or the net itself where
# a port or another cell drives it.
proc parent_clock_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {![string match clkbuf* [$inst getName]]} { return $net }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return $net
}

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. They are read again once
# the tree exists and its wires are estimated: picked without wires, the
# register stood 17 ps from the mean of the routed tree at the fast corner,
# and the flow read hold at the member inputs 16 ps above sign-off.
proc repair_after_tree {hold_margin} {
    set ::clock_tree_built 1
    estimate_parasitics -placement
    read_constraints
    repair_design
    repair_timing -setup -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 {*}$::hold_repair_options
    detailed_placement
    check_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

proc report_clock_stage {stage} {
    set file [file join $::report_dir $stage.clock.rpt]
    report_clock_skew -digits 1 > $file
    report_clock_latency -digits 1 >> $file
    puts "clock report: $file"
}

# ----------------------------------------------------------------------------
# Clock nets above the leaf level
# ----------------------------------------------------------------------------

# From the clock ports through repeaters and clock gates, every net with a
# sink other than the clock pin of a register, a clock gate or one of the
# leaf masters (the SRAMs). These are the nets that the manufacturability
# rules hold to the clock layers.
proc upper_clock_nets {ports leaf_masters} {
    set block [ord::get_db_block]
    set queue {}
    foreach name $ports {
        set term [$block findBTerm $name]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "clock nets: no net on port $name" }
        lappend queue [$term getNet]
    }
    set upper {}
    array set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set name [$net getName]
        if {[info exists seen($name)]} continue
        set seen($name) 1
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getName] in $leaf_masters} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![$master isBlock]} {
                if {[string match ICG* [$master getName]]} {
                    lappend queue {*}[clock_outputs $inst]
                }
                continue
            }
            set leaf 0
            lappend queue {*}[clock_outputs $inst]
        }
        if {!$leaf} { lappend upper $net }
    }
    return $upper
}

proc clock_outputs {inst} {
    if {[[$inst getMaster] isBlock]} { return {} }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}
