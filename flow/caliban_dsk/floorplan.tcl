# ============================================================================
# floorplan.tcl      caliban_dsk outline, partitions, pins and keep-outs
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl

load_netlist
read_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# x positions are kept on a 0.432 um grid (M5 pitch and site width) and y
# positions on a 0.192 um grid (M4 and M6 pitches), so that the partition's
# tracks, and its reserved M6 tracks, coincide with the top's.
set lanes [instances_of deskew_lane]
if {[llength $lanes] != 8} { error "floorplan: expected 8 partitions, found [llength $lanes]" }
set lane_master [[lindex $lanes 0] getMaster]
set lane_width  [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]

# The north strip carries 1,715 nets at its widest cut beside the centre
# (the routed run of the 56 um strip), at 36.5 tracks of M4 and M6 per um,
# so 70% of its tracks takes 67.2 um.
set edge_margin  4.32
set channel      10.8
set centre_width 110.16
set south_strip  5.184
set north_strip  67.2
set core_x       1.08
set core_y       0.81
set row_height   0.27

set half_width  [expr {4 * $lane_width + 3 * $channel}]
set die_height  [expr {$south_strip + $lane_height + $north_strip}]

# The centre takes any width that the long side still lacks for eight times
# the short side.
set least_width  [expr {8 * $die_height - 2 * ($edge_margin + $half_width)}]
set centre_width [snap_up [expr {max($centre_width, $least_width)}] 0.432]
set die_width    [expr {2 * ($edge_margin + $half_width) + $centre_width}]
set core_top    [expr {$core_y + floor(($die_height - 0.5 - $core_y) / $row_height) * $row_height}]
set core_right  [expr {$core_x + floor(($die_width - 2 * $core_x) / 0.054) * 0.054}]

puts [format "outline: die %.3f x %.3f um, partitions %.3f x %.3f um, centre %.3f um, aspect %.2f" \
    $die_width $die_height $lane_width $lane_height $centre_width [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y $core_right $core_top]
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Each partition is found by the member input that its in_valid pin reads,
# and placed in member order from west to east, all in orientation N.
proc member_of {lane} {
    set net [[$lane findITerm in_valid] getNet]
    foreach term [$net getBTerms] {
        if {[regexp {^member_valid\[(\d+)\]$} [$term getName] -> member]} { return $member }
    }
    error "floorplan: [$lane getName] in_valid reaches no member_valid port"
}

set lane_x {}
for {set member 0} {$member < 8} {incr member} {
    set x [expr {$edge_margin + ($member % 4) * ($lane_width + $channel)}]
    if {$member >= 4} { set x [expr {$x + $half_width + $centre_width}] }
    lappend lane_x $x
}
set lane_y $south_strip
foreach lane $lanes {
    set member [member_of $lane]
    set lane_of($member) $lane
    place_macro -macro_name [$lane getName] -location [list [lindex $lane_x $member] $lane_y] -orientation R0 -exact
    $lane setPlacementStatus FIRM
}
set centre_x1 [expr {$edge_margin + $half_width}]
set centre_x2 [expr {$centre_x1 + $centre_width}]
set die_centre [expr {$die_width / 2}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Member inputs straight under the partition pins that they feed.
proc pin_centre_x {lane pin} {
    set master_pin [lindex [[[$lane getMaster] findMTerm $pin] getMPins] 0]
    set box [lindex [$master_pin getGeometry] 0]
    expr {[um [lindex [$lane getLocation] 0]] + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}
}

set south_y 0.0
for {set member 0} {$member < 8} {incr member} {
    set lane $lane_of($member)
    for {set bit 0} {$bit < 256} {incr bit} {
        set port "member_data\[[expr {256 * $member + $bit}]\]"
        place_pin -pin_name $port -layer M5 -location [list [pin_centre_x $lane "in_data\[$bit\]"] $south_y] -force_to_die_boundary
    }
    foreach {port pin} {member_valid in_valid member_frame_start in_frame_start member_marker in_marker} {
        place_pin -pin_name "$port\[$member\]" -layer M5 -location [list [pin_centre_x $lane $pin] $south_y] -force_to_die_boundary
    }
}

# Clock and reset at the middle of the south edge.
place_pin_row [concat [port_bits clk] [port_bits rst_n]] M5 south [expr {$die_centre - 2.0}] [expr {$die_centre + 2.0}]

# Slice outputs in slice order over the centre, with their flags and enables
# beside them, one on every M5 track. At two tracks a pin the row was 200 um
# long and ran 45 um past the centre on each side, so that a quarter of the
# output nets crossed the north strip's cuts beside the centre.
set slice_pins [concat [port_bits slice_data*] [port_bits slice_valid] [port_bits slice_frame_start] \
    [port_bits slice_marker] [port_bits slice_enable*]]
set slice_span [expr {[llength $slice_pins] * 0.048 + 2.0}]
place_pin_row $slice_pins M5 north [expr {$die_centre - $slice_span / 2}] [expr {$die_centre + $slice_span / 2}] 1

# Configuration and scan on the west edge.
set west_pins [concat [port_bits cfg_clk] [port_bits cfg_rst_n] [port_bits cfg_in_*] [port_bits cfg_out_*] \
    [port_bits scan_en] [port_bits test_mode] [port_bits scan_in*] [port_bits scan_out*]]
place_pin_column $west_pins M4 west [expr {$south_strip + 2.0}] [expr {$die_height - 2.0}]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Routing layers and reserved tracks
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M6-M7

# The partitions' reserved M6 tracks continue through the channels and the
# centre at the same y, so that each runs from the west edge to the east edge.
set m6_first [expr {round(($lane_y - [lindex [track_pattern M6 y] 0] + 0.016) / 0.064) % 5}]
set reserved_m6 [reserve_tracks M6 5 0 $lane_y $die_width [expr {$lane_y + $lane_height}] $m6_first]

# Every fourth M7 track over the whole block is left to chip nets.
set reserved_m7 [reserve_tracks M7 4 0 0 $die_width $die_height]
puts "reserved: $reserved_m6 M6 tracks across the partition row, $reserved_m7 M7 tracks"

save_stage floorplan
