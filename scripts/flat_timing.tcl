# ============================================================================
# flat_timing.tcl      Timing and skew of both levels linked as one
# ============================================================================

# Inputs by environment: FLAT_CORNER, FLAT_LIBERTY, FLAT_NETLISTS,
# FLAT_TOP_SPEF, FLAT_LANE_SPEF, FLAT_REPORT, FLAT_SKEW_LIMIT (ps), and
# FLAT_EDIT, a bad case sourced after the constraints. One corner a run.
# Each partition instance is linked to the partition's own routed netlist
# and annotated with the partition's parasitics by its path, so that paths
# across the partition pins run from register to register with both levels'
# wires and clock trees.

foreach lib $::env(FLAT_LIBERTY) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design caliban_dsk

# ----------------------------------------------------------------------------
# Parasitics of both levels
# ----------------------------------------------------------------------------

read_spef $::env(FLAT_TOP_SPEF)
set lanes {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "deskew_lane"} { lappend lanes $cell }
}
if {[llength $lanes] != 8} { error "flat timing: expected 8 partitions, found [llength $lanes]" }
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints with the clock trees built
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/caliban_dsk.func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne ""} {
    source $::env(FLAT_EDIT)
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report

# The timer keeps times in seconds.
set setup      [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns  [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold       [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns   [expr {[sta::total_negative_slack_cmd min] * 1e12}]

# Skew across the hierarchy: the spread of clk latency (ps, the libraries'
# unit) over every register clock pin of both levels, SRAMs included.
set latest   -1e9
set earliest 1e9
set registers 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    set latest   [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
    incr registers
}
if {$registers == 0} { error "flat timing: no register clock pin has an arrival" }
set spread [expr {$latest - $earliest}]
set limit  $::env(FLAT_SKEW_LIMIT)

set corner $::env(FLAT_CORNER)
puts [format "flat timing %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
    $corner $setup $setup_tns $hold $hold_tns]
puts [format "flat skew %s: clk latency %.1f to %.1f ps over %d register clock pins, spread %.1f ps against %.0f ps" \
    $corner $earliest $latest $registers $spread $limit]

set misses {}
if {$setup < 0} { lappend misses "setup" }
if {$hold < 0} { lappend misses "hold" }
if {$spread > $limit} { lappend misses "skew" }
if {[llength $misses] > 0} {
    puts "MISS flat timing $corner: [join $misses {, }]"
    exit 1
}
puts "pass flat timing $corner"
exit 0
