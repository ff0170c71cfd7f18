# ============================================================================
# caliban_dsk.func.sdc      Top constraints, functional mode
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period     709.0
set cfg_clk_period 2500.0

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 25.0 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk cfg_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds scan shift and test mode off.
set_case_analysis 0 [get_ports test_mode]
# The tester holds the scan inputs low in functional mode. They feed only
# scan inputs of flops and partitions, which scan_en = 0 leaves unread.
set_case_analysis 0 [get_ports scan_in*]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set clocked_outputs [get_ports {slice_* cfg_out_* scan_out*}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 $clocked_outputs

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set cfg_side  [at_mean_arrival cfg_clk]

# ----------------------------------------------------------------------------
# clk: member inputs, south edge
# ----------------------------------------------------------------------------

set_input_delay {*}$core_side -max 285.0 [get_ports member_*]
set_input_delay {*}$core_side -min   0.0 [get_ports member_*]

# ----------------------------------------------------------------------------
# clk: slice outputs, north edge
# ----------------------------------------------------------------------------

set_output_delay {*}$core_side -max 320.0 [get_ports slice_*]
set_output_delay {*}$core_side -min   0.0 [get_ports slice_*]

# ----------------------------------------------------------------------------
# Scan outputs, west edge
# ----------------------------------------------------------------------------

# Nothing outside reads the scan outputs in functional mode, so they keep
# only a token 50 ps outside the block; shift mode gives them their tester
# budget. The last chain holds the cfg_clk flops.
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_side -max 50.0 $core_scan_out
set_output_delay {*}$core_side -min  0.0 $core_scan_out
set_output_delay {*}$cfg_side  -max 50.0 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_side  -min  0.0 [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# cfg_clk: management ring, west edge
# ----------------------------------------------------------------------------

set_input_delay  {*}$cfg_side -max 1250.0 [get_ports cfg_in_*]
set_input_delay  {*}$cfg_side -min    0.0 [get_ports cfg_in_*]
set_output_delay {*}$cfg_side -max 1250.0 [get_ports cfg_out_*]
set_output_delay {*}$cfg_side -min    0.0 [get_ports cfg_out_*]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set core_reset_stage [get_pins -hierarchical {u_core_reset_sync.u_sync.stage1*/D}]
set cfg_reset_stage  [get_pins -hierarchical {u_cfg_reset_sync.u_sync.stage1*/D}]

# rst_n is asynchronous to clk and enters only its reset synchronizer. The
# bound keeps the wire from the pin to the first stage short, and hold has no
# meaning.
set_max_delay 709.0 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stage
# rst_n into its reset synchronizer (as above).
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage

# cfg_rst_n is asynchronous to cfg_clk and enters only its reset
# synchronizer, as rst_n does.
set_max_delay 709.0 -ignore_clock_latency -from [get_ports cfg_rst_n] -to $cfg_reset_stage
# cfg_rst_n into its reset synchronizer (as above).
set_false_path -hold -from [get_ports cfg_rst_n] -to $cfg_reset_stage

# ----------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# ----------------------------------------------------------------------------

# First stages of the sync_cell wrappers: the commit request and its
# acknowledge, core ready, and the status request and its acknowledge.
set sync_stages [get_pins -hierarchical {*_sync.stage1*/D}]

# Request, acknowledge and ready levels into two-flop synchronizers. The
# bound of one clk period keeps each crossing wire well inside the faster
# clock, and hold has no meaning between unrelated clocks.
set_max_delay 709.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to $sync_stages
# Levels into the synchronizers (as above).
set_false_path -hold -from [get_clocks cfg_clk] -to $sync_stages
# Levels into the synchronizers (as above).
set_max_delay 709.0 -ignore_clock_latency -from [get_clocks clk] -to $sync_stages
# Levels into the synchronizers (as above).
set_false_path -hold -from [get_clocks clk] -to $sync_stages

set held_settings [get_cells {u_config.u_bank.g_member* u_config.u_bank.group_id* u_config.u_bank.frame_words*
    u_config.u_bank.member_enable* u_config.u_bank.multiframe_frames*}]
set held_result   [get_pins -hierarchical {u_config.u_commit.held_result*/D}]
set held_status   [get_cells {u_status_hold.hold*}]

# The settings bank is held from before the commit request rises until the
# acknowledge returns (writes are refused while a commit is pending), and
# the core copies it at least two clk edges after the request enters its
# synchronizer. Two clk periods bound it.
set_max_delay 1418.0 -ignore_clock_latency -from $held_settings -to [get_clocks clk]
# Held settings bank (as above).
set_false_path -hold -from $held_settings -to [get_clocks clk]

# The commit result is set before the acknowledge rises and holds until the
# core takes the next commit. The core's reset clears the acknowledge and
# leaves the result, so it also holds across that reset. It is read two
# cfg_clk edges after the acknowledge enters its synchronizer. Two clk
# periods bound it.
set_max_delay 1418.0 -ignore_clock_latency -from [get_clocks clk] -to $held_result
# Held commit result (as above).
set_false_path -hold -from [get_clocks clk] -to $held_result

# The status hold register loads only while the acknowledge is low and is
# copied into the mirror two cfg_clk edges after the acknowledge enters its
# synchronizer. Two clk periods bound it.
set_max_delay 1418.0 -ignore_clock_latency -from $held_status -to [get_clocks cfg_clk]
# Held status (as above).
set_false_path -hold -from $held_status -to [get_clocks cfg_clk]
