# ============================================================================
# netlist_copy.tcl   Netlist copy in the form the checker compares
# ============================================================================

set options [dict create -top "" -boxes "" -remove {} -tie {} -edit ""]
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv option value]
    if {![dict exists $options $option]} { error "netlist copy: unknown option $option" }
    dict set options $option $value
}
if {[llength $argv] != 2} { error "netlist copy: give one input and one output netlist" }
lassign $argv input output
set top [dict get $options -top]
set removed [dict get $options -remove]

set handle [open $input]
set text [read $handle]
close $handle

# ----------------------------------------------------------------------------
# Black-box pins
# ----------------------------------------------------------------------------

# Width of every input pin of every black box, from the reference's box file
set box_pins [dict create]
set box ""
set handle [open [dict get $options -boxes]]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*module\s+([A-Za-z_][\w$]*)} $line -> box]} continue
    if {$box ne "" && [regexp {^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> high low pin]} {
        dict set box_pins $box $pin [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
    }
}
close $handle

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text header list]} {
    error "netlist copy: no module $top in $input"
}
set ports [lmap port [split [string range $text {*}$list] ","] {string trim $port}]
set kept_ports [lmap port $ports {expr {$port in $removed ? [continue] : $port}}]
if {[llength $kept_ports] != [llength $ports] - [llength $removed]} {
    error "netlist copy: $top lacks one of the ports $removed"
}
set head "[string range $text 0 [expr {[lindex $list 0] - 1}]][join $kept_ports {, }]);"
set body [string range $text [expr {[lindex $header 1] + 1}] end]

# A removed output stays as an internal net, so its drivers stay legal.
foreach port $removed {
    if {[regsub -line "^(\\s*)output(\\s+(?:\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $body {\1wire\2} body] != 1} {
        error "netlist copy: no single output declaration of $port"
    }
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

set dropped 0
set tied 0
set statements {}
foreach statement [split $body ";"] {
    # Taps, fillers and decaps have no connection.
    if {[regexp {^\s*[A-Za-z_][\w$]*\s+\S+\s*\(\s*\)\s*$} $statement]} {
        incr dropped
        continue
    }

    # The RTL ties these box inputs low, and the scan chains reach them in
    # the stitched netlist.
    if {[regexp {^\s*([A-Za-z_][\w$]*)\s} $statement -> cell] && [dict exists $box_pins $cell]} {
        foreach pin [dict get $options -tie] {
            if {![dict exists $box_pins $cell $pin]} continue
            set zero "[dict get $box_pins $cell $pin]'b0"
            if {[regsub "\\.$pin\\s*\\(\[^()\]*\\)" $statement ".$pin\($zero\)" statement] != 1} {
                error "netlist copy: an instance of $cell has no pin $pin"
            }
            incr tied
        }
    }
    lappend statements $statement
}

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# Gives the buffer or inverter that drives a net the opposite function.
proc invert_driver {net} {
    set pattern "\\.Y\\s*\\(\\s*[string map {\[ \\\[ \] \\\]} $net]\\s*\\)"
    set found [lsearch -all -regexp $::statements $pattern]
    if {[llength $found] != 1} { error "netlist copy: [llength $found] drivers of $net" }
    set index [lindex $found 0]
    set statement [lindex $::statements $index]
    regexp {^\s*(\S+)} $statement -> cell
    switch -glob $cell {
        INV*    { set other BUFx2_ASAP7_75t_L }
        BUF*    { set other INVx2_ASAP7_75t_L }
        default { error "netlist copy: $net is driven by $cell, neither a buffer nor an inverter" }
    }
    regsub {^(\s*)\S+} $statement "\\1$other" statement
    lset ::statements $index $statement
    puts "netlist copy: $net now driven by $other in place of $cell"
}

if {[dict get $options -edit] ne ""} { source [dict get $options -edit] }

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------

set handle [open $output w]
puts -nonewline $handle "$head[join $statements {;}]"
close $handle
puts "netlist copy: ports [join $removed {, }] removed, $tied box pins tied low, $dropped physical-only cells dropped"
