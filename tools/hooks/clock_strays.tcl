# ============================================================================
# clock_strays.tcl   Router commands for clock nets off their layers
# ============================================================================

# Each net is routed again, with every other net in place, in a trial that
# is taken back when the router leaves a violation or the net still leaves
# its layers. The first try holds the router to the clock pair, which cannot
# reach some pins in crowded rows. Where the step through M5 was forced by
# other wires on the net's own M6 track and by full M7 tracks around it,
# the next tries also tear out the signal and leaf clock nets within 2, 4
# and then 8 um of the step and route them after the clock net, over the
# whole range and without timing.
lassign $::clock_pair bottom top
set clock_names [lmap net $::upper_clock_nets {$net getName}]
foreach net $::clock_strays {
    set name [$net getName]
    set boxes [lmap shape [clock_stray_shapes $net $::clock_pair 1.0] {lrange $shape 1 4}]
    set outcome "kept as it was"
    foreach try {held 2000 4000 8000} {
        begin_trial
        if {$try eq "held"} {
            set range [list -bottom_routing_layer $bottom -top_routing_layer $top]
            set others {}
        } else {
            set range [list -bottom_routing_layer $::signal_bottom -top_routing_layer $top]
            set others [nets_near $boxes {M5 M6 M7} $try $clock_names]
        }
        foreach torn [concat [list $net] $others] { odb::dbWire_destroy [$torn getWire] }
        detailed_route {*}$range -no_timing -first_nets [list $name] -trial -droute_time_limit 300 -verbose 0
        set violations [detailed_route_num_drvs]
        set stray [llength [clock_strays [list $net] $::clock_pair 1.0]]
        if {$violations == 0 && !$stray} {
            end_trial -keep
            set outcome "routed again ([expr {$try eq {held} ? {held to the pair} : "[llength $others] nets within [expr {$try / 1000}] um routed after it"}])"
            break
        }
        end_trial -undo
    }
    puts "clock strays: $name $outcome"
}

# The layer range stays set in the design: back to the signal range.
detailed_route -check_only -bottom_routing_layer $::signal_bottom -top_routing_layer $top -verbose 0
