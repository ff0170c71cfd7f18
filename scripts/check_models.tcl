# ============================================================================
# check_models.tcl   Top timing models against the routed top
# ============================================================================

# Inputs by environment: MODELS_STEP (layout or model), MODELS_CORNER,
# MODELS_LIBERTY (kit and SRAM Liberty), MODELS_PARTITION_LIB, MODELS_NETLIST,
# MODELS_SPEF, MODELS_SDC, MODELS_MODEL (the top's Liberty of the corner),
# MODELS_TABLE (the layout step's figures), MODELS_REPORT, MODELS_WRAPPER,
# MODELS_EDIT (a bad case, sourced before the model is read). One corner a
# session.
#
# Both steps time the same boundary: every port of a group with a delay of 0
# to its clock, the SDC's loads, derates and uncertainty, no driving cell
# (the model is written without one), so that ports and the clock port see
# a slew of 0. The layout step times the routed netlist with its
# parasitics, the model step the Liberty model in a wrapper, which is how
# the chip will time it. Setup is the period less the worst setup slack from
# the input, hold the negative hold slack, and clock to output the period
# less the worst setup slack at the output, each for a rising and a falling
# port.

set step   $::env(MODELS_STEP)
set corner $::env(MODELS_CORNER)
set top    caliban_dsk

# Port groups and their clocks
set groups {
    member_setup   member_*  clk      input  max
    member_hold    member_*  clk      input  min
    cfg_in_setup   cfg_in_*  cfg_clk  input  max
    cfg_in_hold    cfg_in_*  cfg_clk  input  min
    slice_output   slice_*   clk      output max
    cfg_out_output cfg_out_* cfg_clk  output max
}
set tolerance_pct 2.0
set tolerance_ps  2.0

# ----------------------------------------------------------------------------
# Design of the step
# ----------------------------------------------------------------------------

if {$step eq "layout"} {
    foreach lib [concat $::env(MODELS_LIBERTY) $::env(MODELS_PARTITION_LIB)] { read_liberty $lib }
    read_verilog $::env(MODELS_NETLIST)
    link_design $top
    read_spef $::env(MODELS_SPEF)

    # Wrapper of the model with the top's own ports, for the model step
    set channel [open $::env(MODELS_NETLIST)]
    set declarations {}
    set names {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp "^module $top " $line]} { set inside 1; continue }
        if {!$inside} continue
        if {[regexp {^\s*(wire|[A-Za-z_0-9]+\s+[\\A-Za-z_])} $line] && ![regexp {^\s*(input|output|inout)\s} $line]} break
        if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z_0-9]*)\s*;} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        }
    }
    close $channel
    if {[llength $names] != [llength [get_ports *]] && [llength $names] == 0} { error "check_models: no ports of $top in $::env(MODELS_NETLIST)" }
    set channel [open $::env(MODELS_WRAPPER) w]
    puts $channel "module ${top}_wrapper ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $top model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel
} elseif {$step eq "model"} {
    if {[info exists ::env(MODELS_EDIT)] && $::env(MODELS_EDIT) ne ""} { source $::env(MODELS_EDIT) }
    read_liberty $::env(MODELS_MODEL)
    read_verilog $::env(MODELS_WRAPPER)
    link_design ${top}_wrapper
} else {
    error "check_models: MODELS_STEP must be layout or model, not '$step'"
}

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(MODELS_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

foreach {group pattern clock direction path} $groups {
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} { error "check_models: no port $pattern" }
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock $ports
    } else {
        set_output_delay 0 -clock $clock $ports
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Properties come in the libraries' unit (ps). An unreachable port reads
# as an empty figure.
proc figure {port path edge period} {
    set slack [get_property $port slack_${path}_$edge]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { return "" }
    expr {$path eq "max" ? $period - $slack : -$slack}
}

set figures [dict create]
foreach {group pattern clock direction path} $groups {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $pattern] {
        foreach edge {rise fall} {
            dict set figures "$group [get_full_name $port] $edge" [figure $port $path $edge $period]
        }
    }
}

if {$step eq "layout"} {
    set channel [open $::env(MODELS_TABLE) w]
    dict for {key value} $figures { puts $channel [list $key $value] }
    close $channel
    puts "check_models $corner layout: [dict size $figures] figures of the routed top in $::env(MODELS_TABLE)"
    exit 0
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set layout [dict create]
set channel [open $::env(MODELS_TABLE)]
while {[gets $channel line] >= 0} { dict set layout [lindex $line 0] [lindex $line 1] }
close $channel
if {[dict size $layout] == 0} { error "check_models: no figures in $::env(MODELS_TABLE)" }

set report [open $::env(MODELS_REPORT) w]
puts $report [format "%-16s %-28s %-5s %10s %10s %8s  %s" group port edge layout model diff verdict]
set misses 0
set compared 0
set worst [dict create]
set first {}
foreach {group pattern clock direction path} $groups {
    dict set worst $group {0.0 0 0 0}
}
dict for {key expected} $layout {
    lassign $key group port edge
    set found [expr {[dict exists $figures $key] ? [dict get $figures $key] : ""}]
    if {$expected eq "" && $found eq ""} continue
    lassign [dict get $worst $group] largest count missed missing
    incr count
    incr compared
    if {$expected eq "" || $found eq ""} {
        set verdict "no arc"
        set difference ""
        incr missing
    } else {
        set difference [expr {$found - $expected}]
        set allowed [expr {max($tolerance_ps, abs($expected) * $tolerance_pct / 100.0)}]
        set verdict [expr {abs($difference) <= $allowed ? "ok" : "MISS"}]
        set largest [expr {max($largest, abs($difference))}]
    }
    if {$verdict ne "ok"} {
        incr misses
        incr missed
        if {[llength $first] < 5} {
            lappend first [format "%s %s %s (%s: layout %s ps, model %s ps)" $group $port $edge $verdict \
                [expr {$expected eq "" ? "-" : [format %.2f $expected]}] [expr {$found eq "" ? "-" : [format %.2f $found]}]]
        }
    }
    dict set worst $group [list $largest $count $missed $missing]
    puts $report [format "%-16s %-28s %-5s %10s %10s %8s  %s" $group $port $edge \
        [expr {$expected eq "" ? "-" : [format %.2f $expected]}] [expr {$found eq "" ? "-" : [format %.2f $found]}] \
        [expr {$difference eq "" ? "-" : [format %.2f $difference]}] $verdict]
}
foreach key [dict keys $figures] {
    if {![dict exists $layout $key] && [dict get $figures $key] ne ""} {
        incr misses
        puts $report "$key: the model has an arc that the layout lacks"
    }
}
close $report

puts [format "%-16s %8s %12s %8s %8s" group arcs "largest ps" misses "no arc"]
foreach {group pattern clock direction path} $groups {
    lassign [dict get $worst $group] largest count missed missing
    puts [format "%-16s %8d %12.2f %8d %8d" $group $count $largest $missed $missing]
    if {$count == 0} {
        incr misses
        puts "MISS  models $corner: no figure for $group"
    }
}
foreach item $first { puts "MISS  models $corner: $item" }
set verdict [expr {$misses == 0 ? "pass" : "MISS"}]
puts [format "%-4s  models %s: %d arcs within %.0f%% or %.0f ps, %d misses (table %s)" \
    $verdict $corner $compared $tolerance_pct $tolerance_ps $misses $::env(MODELS_REPORT)]
exit [expr {$misses > 0}]
