# ============================================================================
# check_models_shifted_setup.tcl    Bad case: one setup arc 10 ps late
# ============================================================================
# expect: member_setup member_valid[0]

# Writes a copy of the slow model whose setup arc of member_valid[0] is
# 10 ps longer in every entry, and has the check read the copy.
set channel [open $::env(MODELS_MODEL)]
set text [read $channel]
close $channel
set pin [string first {pin("member_valid[0]")} $text]
set from [string first "timing_type : setup_rising;" $text $pin]
set to [string first "timing()" $text $from]
set next_pin [string first "pin(" $text $from]
if {$to < 0 || ($next_pin >= 0 && $next_pin < $to)} { set to $next_pin }
if {$pin < 0 || $from < 0 || $to < 0} { error "no setup arc of member_valid\[0\] in $::env(MODELS_MODEL)" }

set shifted {}
foreach line [split [string range $text $from [expr {$to - 1}]] \n] {
    if {[regexp {^\s*(values\(|")} $line]} {
        set line [string map {\\ <backslash>} $line]
        set line [subst -nobackslashes -novariables [regsub -all -- {-?[0-9]+(\.[0-9]+)?} $line {[format %.2f [expr {\0 + 10.0}]]}]]
        set line [string map {<backslash> \\} $line]
    }
    lappend shifted $line
}

file mkdir build/models
set bad build/models/check_models_shifted_setup.lib
set channel [open $bad w]
puts -nonewline $channel "[string range $text 0 [expr {$from - 1}]][join $shifted \n][string range $text $to end]"
close $channel
set ::env(MODELS_MODEL) $bad
