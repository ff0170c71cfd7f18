# ============================================================================
# repair_census.tcl  Repair cells of the top traced through their paths
# ============================================================================

source flow/lib/setup.tcl

set check   $::env(CENSUS_CHECK)
set out_dir $::env(CENSUS_OUT)
file mkdir $out_dir

switch $check {
    hold    { set corner FF; set delay min; set pattern {^hold[0-9]+$} }
    setup   { set corner SS; set delay max; set pattern {^(rebuffer|split|wire)[0-9]+$} }
    default { error "census: CENSUS_CHECK must be hold or setup, not $check" }
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# The parasitics come before the constraints, because the port budgets take
# their clock reference pin when the constraints are read.
foreach name {CENSUS_DB CENSUS_SPEF} {
    if {![file readable $::env($name)]} { error "census: $name $::env($name) is not readable" }
}
read_libraries $corner
read_db $::env(CENSUS_DB)
read_spef $::env(CENSUS_SPEF)
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} { dict set cells [$inst getName] $inst }
}
if {[dict size $cells] == 0} { error "census: no $check repair cells in $::env(CENSUS_DB)" }
puts "census: [dict size $cells] $check repair cells"

proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }

proc pin_instance {name} {
    set slash [string last / $name]
    if {$slash < 0} { return "" }
    return [string range $name 0 [expr {$slash - 1}]]
}

# ----------------------------------------------------------------------------
# Paths, one line each
# ----------------------------------------------------------------------------

# Each line holds the start and end pins, the slack, and every repair cell
# on the path with the delay it adds (wire into its input and its own arc).
set paths [open [file join $out_dir ${check}_paths.tsv] w]
puts $paths "source\tstartpoint\tendpoint\tlaunch_clock\tcapture_clock\tslack_ps\tcells"
array set best {}

proc write_path {handle source path_end} {
    global cells best
    set points [$path_end points]
    set names {}
    set arrivals {}
    foreach point $points {
        lappend names [get_full_name [$point pin]]
        lappend arrivals [$point arrival]
    }
    set slack [ps [$path_end slack]]
    set on_path {}
    for {set index 1} {$index < [llength $names] - 1} {incr index} {
        set inst [pin_instance [lindex $names $index]]
        if {![dict exists $cells $inst]} continue
        if {[pin_instance [lindex $names [expr {$index + 1}]]] ne $inst} continue
        set added [expr {[lindex $arrivals [expr {$index + 1}]] - [lindex $arrivals [expr {$index - 1}]]}]
        lappend on_path "$inst=[ps $added]"
        if {![info exists best($inst)] || $slack < $best($inst)} { set best($inst) $slack }
        incr index
    }
    set clocks {}
    foreach clock [list [$path_end source_clk] [$path_end target_clk]] {
        lappend clocks [expr {$clock eq "NULL" || $clock eq "" ? "" : [get_name $clock]}]
    }
    puts $handle [join [list $source [get_full_name [$path_end startpoint]] [lindex $names end] {*}$clocks $slack [join $on_path ,]] \t]
}

set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
if {[llength $ends] == 0} { error "census: no $delay paths" }
foreach path_end $ends { write_path $paths endpoint $path_end }
puts "census: [llength $ends] endpoint paths"

# A cell whose worst path is not the worst path of its endpoint gets a path
# of its own through its output.
set through 0
set untimed 0
dict for {name inst} $cells {
    set pin [get_pins $name/Y]
    set slack [get_property $pin slack_$delay]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
        incr untimed
        continue
    }
    if {[info exists best($name)] && $best($name) <= $slack + 0.05} continue
    set found [find_timing_paths -path_delay $delay -through $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $found] == 0} { error "census: no path through $name/Y at slack $slack" }
    write_path $paths through [lindex $found 0]
    incr through
}
close $paths
puts "census: $through paths through single cells, $untimed cells without a timed path"

# ----------------------------------------------------------------------------
# Chains of repair cells
# ----------------------------------------------------------------------------

# Back through cells of the kind to the driving pin, forward to the loads
# (their count and the first three).
proc driver_pin {inst} {
    global cells
    while 1 {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach term [$net getBTerms] { return [$term getName] }
            return ""
        }
        set inst [$driver getInst]
        if {![dict exists $cells [$inst getName]]} { return "[$inst getName]/[[$driver getMTerm] getName]" }
    }
}

proc load_pins {inst} {
    global cells
    set loads {}
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $cells [$load getName]]} {
            lappend loads {*}[load_pins $load]
        } else {
            lappend loads "[$load getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach term [$net getBTerms] { lappend loads [$term getName] }
    return $loads
}

set chains [open [file join $out_dir ${check}_cells.tsv] w]
puts $chains "cell\tmaster\tslack_ps\tdriver\tload_count\tfirst_loads"
dict for {name inst} $cells {
    set slack [get_property [get_pins $name/Y] slack_$delay]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} { set slack "" } else { set slack [format %.3f $slack] }
    set loads [lsort -unique [load_pins $inst]]
    puts $chains [join [list $name [[$inst getMaster] getName] $slack [driver_pin $inst] [llength $loads] [join [lrange $loads 0 2] ,]] \t]
}
close $chains

# ----------------------------------------------------------------------------
# Clock gate of every register
# ----------------------------------------------------------------------------

# The tree's buffers are passed, and the first clock gate above a register
# names its branch. A register reached from the port alone is on a free
# branch.
proc clock_gate {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return free }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst getName] }
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet]; break }
        }
        set net $input
    }
    return free
}

set gates [open [file join $out_dir ${check}_registers.tsv] w]
puts $gates "register\tmaster\tclock_gate"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $master]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} { error "census: register [$inst getName] has no CLK pin" }
    puts $gates [join [list [$inst getName] $master [clock_gate [$clock getNet]]] \t]
}
close $gates

puts "census: $check done"
