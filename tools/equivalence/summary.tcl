# ============================================================================
# summary.tcl        Verdict, claim and resources of one check
# ============================================================================

lassign $argv label report
if {![file exists $report]} {
    puts "equivalence $label: no report, the checker did not finish"
    exit 1
}
set handle [open $report]
set text [read $handle]
close $handle

# Resources are read from their own object, since the budgets repeat the names.
set resources ""
regexp {"resources":\s*\{[^\}]*\}} $text resources

proc field {name {text ""}} {
    if {$text eq ""} { set text $::text }
    if {[regexp "\"$name\":\\s*(\"((?:\[^\"\\\\\]|\\\\.)*)\"|\[-0-9.eE+\]+|null)" $text -> value string]} {
        return [expr {[string index $value 0] eq "\"" ? $string : $value}]
    }
    return "?"
}

proc seconds {name} {
    set value [field $name $::resources]
    expr {[string is double -strict $value] ? [format %.1f $value] : $value}
}

puts [format "equivalence %s: %s (exit %s), %s s wall, %s s cpu, %s MB peak" $label \
    [field verdict] [field exit_code] [seconds wall_s] [seconds cpu_s] [field peak_rss_mb $resources]]
if {[field claim] ni {"" ?}} { puts "  claim: [field claim]" }
if {[field why] ni {"" ?}} { puts "  why: [field why]" }
