# ============================================================================
# scan.tcl           Scan flop swap and chain stitching
# ============================================================================

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { return "" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL" || $term eq ""} { error "no port $name" }
    set net [$term getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Replaces each plain flop by its scan twin under the same name, with SE on
# the scan enable and SI parked on it until the chains are stitched. Flops
# whose names match keep_patterns (synchronizer first stages) stay plain.
proc swap_scan_flops {enable_port keep_patterns} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net $enable_port]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set name [$inst getName]
        if {[matches_any $name $keep_patterns]} {
            lappend kept $name
            continue
        }
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [net_of $inst $pin] }
        set touch [$inst isDoNotTouch]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne ""} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable
        [$scan findITerm SI] connect $enable
        if {$touch} { $scan setDoNotTouch 1 }
        incr swapped
    }
    puts "scan: $swapped flops swapped, [llength $kept] synchronizer first stages kept plain"
    foreach name $kept { puts "scan:   kept $name" }
    return $swapped
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Orders flops along the long (x) axis in columns, snaking in y.
proc order_by_location {flops column_width} {
    set keyed {}
    foreach inst $flops {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set column [expr {int([um $x] / $column_width)}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Hangs the flops one after the other on a chain that starts at a net, and
# returns the net of the last output.
proc link_flops {net flops} {
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [net_of $inst QN]
        if {$net eq ""} {
            set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $net
        }
    }
    return $net
}

# Drives a scan output port from the end of a chain through an AND with the
# scan enable. Chains can end on data flops without reset, and the gate holds
# the port low in functional mode instead of leaving it unknown.
proc end_chain {net port} {
    set block [ord::get_db_block]
    set term [$block findBTerm $port]
    set old [$term getNet]
    $term disconnect
    if {$old ne "NULL"} { remove_dead_ties $old }
    regsub -all {[^A-Za-z0-9]+} $port _ name
    set name [string trimright $name _]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] ${name}_gate]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [port_net scan_en]
    set output [odb::dbNet_create $block ${name}_gated]
    [$gate findITerm Y] connect $output
    $term connect $output
}

# Cuts the scan flops, in location order, into as many chains as there are
# scan_in bits.
proc stitch_scan_chains {in_pattern out_pattern column_width} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    set ins  [port_bits $in_pattern]
    set outs [port_bits $out_pattern]
    if {[llength $ins] == 0 || [llength $ins] != [llength $outs]} { error "stitch: scan ports $in_pattern and $out_pattern do not pair" }
    stitch_groups [order_by_location $flops $column_width] $ins $outs
}

proc stitch_groups {flops ins outs} {
    set chains [llength $ins]
    set length [expr {([llength $flops] + $chains - 1) / $chains}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set tail [link_flops [port_net [lindex $ins $chain]] $members]
        end_chain $tail [lindex $outs $chain]
        puts "scan: chain [lindex $ins $chain] -> [lindex $outs $chain], [llength $members] flops"
    }
}

# Clock port that a flop's clock pin comes from, through buffers, inverters
# and clock gates.
proc clock_port {inst} {
    set net [net_of $inst CLK]
    for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [net_of $cell CLK]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [net_of $cell A]
        } else {
            break
        }
    }
    return ""
}

# Clock gate that a flop's clock pin comes from, or an empty name for a
# flop on the free branch.
proc clock_branch {inst} {
    set net [net_of $inst CLK]
    for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} { return [$cell getName] }
        if {![regexp {^(BUF|INV)} $master]} break
        set net [net_of $cell A]
    }
    return ""
}

# Cuts flops in chain order into runs of at most run_length flops that share
# a column and a clock branch, so that a shift hop between two branches of
# the tree comes only where one run meets the next.
proc branch_runs {flops column_width run_length} {
    set runs {}
    set column ""
    set groups [dict create]
    foreach inst [concat $flops [list ""]] {
        set here ""
        if {$inst ne ""} { set here [expr {int([um [lindex [$inst getLocation] 0]] / $column_width)}] }
        if {$here ne $column && [dict size $groups] > 0} {
            foreach branch [lsort [dict keys $groups]] {
                set members [dict get $groups $branch]
                for {set start 0} {$start < [llength $members]} {incr start $run_length} {
                    lappend runs [lrange $members $start [expr {$start + $run_length - 1}]]
                }
            }
            set groups [dict create]
        }
        if {$inst eq ""} break
        set column $here
        dict lappend groups [clock_branch $inst] $inst
    }
    return $runs
}

# Top chains. The scan ports are on the west edge, so every chain runs from
# east to west and ends at a flop near that edge: the scan outputs, which the
# functional mode times, then have short paths. Chain m of the first eight
# starts with the four chains of partition m, in order, and goes on with top
# flops west of that partition. The top's clk flops are dealt in runs that
# share a clock branch, column by column from the east, to the chains that
# reach that far; the cfg_clk flops form the last chain, so that no chain
# crosses between the clocks.
proc stitch_top_chains {lanes column_width run_length} {
    set block [ord::get_db_block]
    set ins  [port_bits scan_in*]
    set outs [port_bits scan_out*]
    set last [expr {[llength $ins] - 1}]
    set core_flops {}
    set cfg_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set port [clock_port $inst]
        if {$port eq "cfg_clk"} { lappend cfg_flops $inst } elseif {$port eq "clk"} { lappend core_flops $inst } else {
            error "stitch: [$inst getName] has no clock from a clock port"
        }
    }

    # Heads: the partitions' chains, or the scan input itself.
    set tails {}
    set reach {}
    for {set chain 0} {$chain < $last} {incr chain} {
        set net [port_net [lindex $ins $chain]]
        set west_of 1e12
        if {$chain < [llength $lanes]} {
            set lane [lindex $lanes $chain]
            set west_of [lindex [$lane getLocation] 0]
            set count [llength [lsearch -all [lmap term [[$lane getMaster] getMTerms] {$term getName}] {scan_in*}]]
            # The RTL joins the partition's chains already; a pin that is on
            # the chain's net stays as it is.
            for {set index 0} {$index < $count} {incr index} {
                set input [$lane findITerm "scan_in\[$index\]"]
                set old [$input getNet]
                if {$old eq "NULL" || [$old getId] != [$net getId]} {
                    $input disconnect
                    if {$old ne "NULL"} { remove_dead_ties $old }
                    $input connect $net
                }
                set output [$lane findITerm "scan_out\[$index\]"]
                set net [$output getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$lane getName]_scan_out_$index"]
                    $output connect $net
                }
            }
        }
        lappend tails $net
        lappend reach $west_of
    }

    # Top clk flops from east to west, dealt in turn by runs.
    set ordered [lreverse [order_by_location $core_flops $column_width]]
    set runs [branch_runs $ordered $column_width $run_length]
    set members [lrepeat $last {}]
    set turn 0
    foreach run $runs {
        set x [lindex [[lindex $run 0] getLocation] 0]
        for {set tries 0} {$tries < $last} {incr tries} {
            set chain [expr {$turn % $last}]
            incr turn
            if {$x < [lindex $reach $chain]} break
        }
        lset members $chain [concat [lindex $members $chain] $run]
    }
    puts "scan: [llength $ordered] top clk flops in [llength $runs] runs of one clock branch"
    for {set chain 0} {$chain < $last} {incr chain} {
        set tail [link_flops [lindex $tails $chain] [lindex $members $chain]]
        end_chain $tail [lindex $outs $chain]
        set through [expr {$chain < [llength $lanes] ? " through [[lindex $lanes $chain] getName]" : ""}]
        puts "scan: chain [lindex $ins $chain] -> [lindex $outs $chain]$through, [llength [lindex $members $chain]] top flops"
    }

    set cfg_ordered [lreverse [order_by_location $cfg_flops $column_width]]
    end_chain [link_flops [port_net [lindex $ins $last]] $cfg_ordered] [lindex $outs $last]
    puts "scan: chain [lindex $ins $last] -> [lindex $outs $last], [llength $cfg_ordered] cfg_clk flops"
}

# The RTL ties the scan outputs low; the tie cell goes once the port leaves it.
proc remove_dead_ties {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} return
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            set others 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr others }
            }
            if {$others == 0} { odb::dbInst_destroy $inst }
        }
    }
    odb::dbNet_destroy $net
}
