# ============================================================================
# floorplan.tcl      deskew_lane outline, macros, pins and keep-outs
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl

load_netlist
read_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core holds the cells with scan flops, their growth through the tree,
# repair and hold buffers, and the macros, at 62% utilization. The growth of
# 32% is the first routed run's (1,552 um2 of cells from 1,183 um2 after
# synthesis with scan flops), most of it hold buffers on the scan paths, the
# member inputs and the SRAM inputs. Taps count towards the utilization and
# took 0.43% of the first core, so 0.5% of the core is set aside for them.
# The height is fixed by the macro row, so the width follows from the area.
set utilization 0.62
set tap_share   0.005
set growth      1.32
set row_height  0.27
set core_rows   332
set core_x      1.08
set core_y      0.81
set die_height  91.008

set cells_area  [scan_cell_area]
set macros_area [macro_area]
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {($growth * $cells_area + $macros_area) / ($utilization - $tap_share) / $core_height}]
set core_width  [snap_up $core_width 0.432]
set die_width   [expr {$core_width + 2 * $core_x}]

puts [format "outline: cells %.1f um2 with scan flops, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cells_area $macros_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# One row across the core: A0 (pins east), low datapath, A1 (pins west),
# B0 (pins east), high datapath, B1 (pins west). The kit's macro has its
# pins on the west edge, so A0 and B0 are mirrored.
set macros [instances_of fakeram_256x128]
if {[llength $macros] != 4} { error "floorplan: expected 4 SRAM macros, found [llength $macros]" }
foreach inst $macros {
    set name [$inst getName]
    foreach role {even_low odd_low even_high odd_high} {
        if {[string match *$role* $name]} { set bank($role) $name }
    }
}
foreach role {even_low odd_low even_high odd_high} {
    if {![info exists bank($role)]} { error "floorplan: no SRAM macro named like $role" }
}

set macro_width  [um [[[lindex $macros 0] getMaster] getWidth]]
set halo         1.08
set macro_y      [expr {$core_y + 10 * $row_height}]
set pair_gap     [expr {2 * $halo}]
set datapath     [expr {($core_width - 4 * $macro_width - $pair_gap) / 2}]
set x_a0 $core_x
set x_a1 [expr {$x_a0 + $macro_width + $datapath}]
set x_b0 [expr {$x_a1 + $macro_width + $pair_gap}]
set x_b1 [expr {$x_b0 + $macro_width + $datapath}]
set low_datapath  [list [expr {$x_a0 + $macro_width}] $x_a1]
set high_datapath [list [expr {$x_b0 + $macro_width}] $x_b1]

puts [format "macros: datapaths %.2f um wide" $datapath]

place_macro -macro_name $bank(even_low)  -location [list $x_a0 $macro_y] -orientation MY
place_macro -macro_name $bank(odd_low)   -location [list $x_a1 $macro_y] -orientation R0
place_macro -macro_name $bank(even_high) -location [list $x_b0 $macro_y] -orientation MY
place_macro -macro_name $bank(odd_high)  -location [list $x_b1 $macro_y] -orientation R0
foreach inst $macros { $inst setPlacementStatus FIRM }

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer M5
set margin    2.0

proc span {range margin} { list [expr {[lindex $range 0] + $margin}] [expr {[lindex $range 1] - $margin}] }

# Member word on the south edge, each half under its datapath.
set low_in  [concat [lrange [port_bits in_data*] 0 127] [port_bits in_valid] [port_bits in_frame_start] [port_bits in_marker]]
set high_in [lrange [port_bits in_data*] 128 255]
place_pin_row $low_in  $pin_layer south {*}[span $low_datapath $margin]
place_pin_row $high_in $pin_layer south {*}[span $high_datapath $margin]

# Word toward the crossbar on the north edge, each half over its datapath.
set low_out  [concat [lrange [port_bits out_data*] 0 127] [port_bits out_valid] [port_bits out_frame_start] [port_bits out_marker]]
set high_out [lrange [port_bits out_data*] 128 255]
place_pin_row $low_out  $pin_layer north {*}[span $low_datapath $margin]
place_pin_row $high_out $pin_layer north {*}[span $high_datapath $margin]

# Clock, reset, status and commands at the middle of the north edge, over
# the A1 and B0 pair; settings and scan beside them.
set middle [expr {$x_b0 - $halo}]
set centre_pins [concat [port_bits sts_*] [port_bits clk] [port_bits rst_n] [port_bits ctl_*]]
place_pin_row $centre_pins $pin_layer north [expr {$middle - 6.0}] [expr {$middle + 6.0}]
set side_pins [concat [port_bits set_*] [port_bits scan_en] [port_bits test_mode] [port_bits scan_in*] [port_bits scan_out*]]
place_pin_row $side_pins $pin_layer north [expr {$middle + 6.5}] [expr {$x_b0 + $macro_width - 1.0}]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Routing layers and reserved tracks
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M6 -clock M5-M6

# Every fifth M6 track is left to chip nets that cross the partition. M6 is
# horizontal, so these tracks run along the long axis across the full width.
set reserved [reserve_tracks M6 5 0 0 $die_width $die_height]
puts "reserved: $reserved M6 tracks"

save_stage floorplan
