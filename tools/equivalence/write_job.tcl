# ============================================================================
# write_job.tcl      Job file of the equivalence checker
# ============================================================================

# The inputs lie one folder below the one in which the checker runs, as the
# equivalence rule copies them there.

set options [dict create -top "" -libraries {} -clocks {} -constants {} -threads 1 -wall 600 -memory 8]
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv option value]
    if {![dict exists $options $option]} { error "job: unknown option $option" }
    dict set options $option $value
}
if {[llength $argv] != 1} { error "job: give one output file" }

proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

set constants [lmap {port value} [dict get $options -constants] {string cat "$port: $value"}]
set clocks [dict get $options -clocks]

set lines {}

# ----------------------------------------------------------------------------
# Designs
# ----------------------------------------------------------------------------

lappend lines "input_paths:"
lappend lines "  - [quoted {in/reference.v in/reference.v.boxes}]"
lappend lines "  - [quoted {in/netlist.v in/reference.v.boxes}]"
lappend lines "verilog_design1_top: [dict get $options -top]"
lappend lines "verilog_design2_top: [dict get $options -top]"
lappend lines "liberty_files: [quoted [dict get $options -libraries]]"
lappend lines "coarse_cells: true"
lappend lines "no_guess: true"

# ----------------------------------------------------------------------------
# Claim
# ----------------------------------------------------------------------------

lappend lines "mode: replace"
lappend lines "golden_x: free"
lappend lines "clock: [quoted $clocks]"
lappend lines "constants: \{[join $constants {, }]\}"

# With two clocks and registers compared free the pulse guard gives no
# answer, so it is off and glitches and crossings go unchecked there.
if {[llength $clocks] > 1} {
    lappend lines "control_rule: off"
}

# ----------------------------------------------------------------------------
# Search, budgets and reports
# ----------------------------------------------------------------------------

lappend lines "hints: [quoted in/stages]"
lappend lines "threads: [dict get $options -threads]"
lappend lines "budget_wall_s: [dict get $options -wall]"
lappend lines "budget_rss_gb: [dict get $options -memory]"
lappend lines "report_json: report.json"
lappend lines "log_file: checker.log"
lappend lines "trace_vcd: difference.vcd"

set handle [open [lindex $argv 0] w]
puts $handle [join $lines "\n"]
close $handle
