# ============================================================================
# eco.tcl            caliban_dsk timing repair on the routed database
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/place.tcl
source flow/lib/cts.tcl
source flow/lib/route.tcl

load_stage route {SS FF}
set clock_layers M6-M7
set_routing_layers -signal M2-M7 -clock $clock_layers
set upper_clock_nets [upper_clock_nets {clk cfg_clk} fakeram_256x128]
pad_wide_cells 6 1
run_hook eco

# ----------------------------------------------------------------------------
# Late clock gates
# ----------------------------------------------------------------------------

# The tree builder puts the buffer behind a clock gate at the centre of the
# gate's registers, and the gate stays where its enable logic placed it. On
# one run a gate of eight registers drove 16 um of clock wire to that buffer
# with its weak output (a 94 ps edge), and its registers came 27 ps after
# the latest register without a gate, which set the skew across the
# hierarchy at 128 ps. Where a gate's registers come more than 10 ps after
# that register on the extracted routes, and its one load is a tree buffer
# more than 5 um away, the gate moves beside that buffer. The buffer stays,
# since the rows around such a gate were full and legalizing took the buffer
# back to where it stood.
proc gated_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf* [$inst getName]]} {
            set output [clock_buffer_output $inst]
            if {$output ne ""} { lappend pins {*}[gated_clock_pins [$output getNet]] }
        } else {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

proc latest_clock_arrival {pins} {
    set latest -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} { set latest [expr {max($latest, $arrival)}] }
    }
    return $latest
}

proc move_late_gates {late_ps distance_um} {
    set gated {}
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set pins [get_pins [gated_clock_pins [[$inst findITerm GCLK] getNet]]]
        foreach pin $pins { dict set gated [get_full_name $pin] 1 }
        lappend gates [list $inst [latest_clock_arrival $pins]]
    }
    set free {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        if {[dict exists $gated [get_full_name $pin]]} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "deskew_lane"} continue
        lappend free $pin
    }
    set free_latest [latest_clock_arrival $free]
    set moved 0
    foreach entry $gates {
        lassign $entry gate arrival
        if {$arrival <= $free_latest + $late_ps} continue
        set loads {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] != 1 || ![string match clkbuf* [[lindex $loads 0] getName]]} continue
        set buffer [lindex $loads 0]
        lassign [$gate getLocation] x y
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [um [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]]
        if {$distance <= $distance_um} continue
        $gate setLocation $buffer_x $buffer_y
        $gate setPlacementStatus PLACED
        incr moved
        puts [format "late gate: %s at %.1f ps, latest without a gate %.1f ps, moved %.1f um to %s" \
            [$gate getName] $arrival $free_latest $distance [$buffer getName]]
    }
    puts "late gates: $moved gates moved beside their buffers"
}

# ----------------------------------------------------------------------------
# Repair on the extracted routes, three rounds
# ----------------------------------------------------------------------------

# The last misses after routing are on paths that only the routed wires
# show, so each round reads the parasitics of the routed database, from the
# open extractor with vias at the platform's resistance as at sign-off
# (extract_wires_open), repairs and routes the changed nets again. The
# later rounds catch the setup paths that the hold buffers of the round
# before lengthened once routed (slice outputs, 41 ps on one run, and
# 0.8 ps after two rounds on another).
foreach round {1 2 3} {
    set eco_spef [file join $build_dir eco_input_$round.spef]
    extract_wires_open $eco_spef
    read_spef $eco_spef
    # The port budgets pick their reference register on the first round's
    # extracted wires, as sign-off does on the final ones.
    if {$round == 1} {
        set ::clock_tree_built 1
        read_constraints
    }
    report_stage_timing eco_before_$round

    global_route -start_incremental
    if {$round == 1} { move_late_gates 10.0 5.0 }
    # With the router's own extraction, the wires read setup up to 9.5 ps
    # above sign-off (crossbar ends, whose launch clocks climb through a via
    # stack at each tree level); with the open extractor the final flow and
    # sign-off slacks agreed within 0.3 ps. Hold at the member inputs read
    # about 6 ps above the flat timing across the hierarchy, which counts
    # from the mean of both levels' registers. The margins stay 6 ps for
    # setup, which the routing of each round's changes takes back in part
    # (2 ps in the last round of one run), and 8 ps for hold.
    repair_timing -setup -setup_margin 6
    repair_timing -hold -hold_margin 8 {*}$::hold_repair_options

    # Reset bypass in test mode
    # With test_mode high, the reset pipelines take rst_n and cfg_rst_n from
    # the pins, a path that the functional constraints leave untimed. Its
    # hold is repaired in the last round with the shift constraints' budget
    # for the two pins.
    if {$round == 3} {
        set_case_analysis 1 [get_ports test_mode]
        set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports rst_n]
        set_input_delay {*}[at_mean_arrival cfg_clk] -min 0.0 [get_ports cfg_rst_n]
        repair_timing -hold -hold_margin 8 {*}$::hold_repair_options
        set_case_analysis 0 [get_ports test_mode]
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    route_in_detail

    # Clock nets off their layers are routed again in each round, so that
    # the next round repairs the paths of the nets torn up around them. Done
    # once after the last round, it cost one run 15 ps of setup on a
    # crossbar path.
    reroute_clock_strays $upper_clock_nets {M6 M7} M2
}

check_supplies
save_stage eco
