# ============================================================================
# caliban_dsk.shift.sdc     Top constraints, scan shift mode
# ============================================================================

# Times in ps, loads in fF. The tester drives every port at 10 ns, with
# inputs and outputs given 40% of the period each.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 10000.0

# Both clocks come from the tester in phase in this mode, so paths between
# them are timed as ordinary paths.
create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 25.0 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk cfg_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test mode bypasses the synchronizers and holds the SRAMs
# deselected.
set_case_analysis 1 [get_ports test_mode]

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

# The last scan chain holds the cfg_clk flops.
set core_inputs  [get_ports {member_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] rst_n}]
set core_outputs [get_ports {slice_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set cfg_inputs   [get_ports {cfg_in_* scan_in[15] cfg_rst_n}]
set cfg_outputs  [get_ports {cfg_out_* scan_out[15]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [concat $core_outputs $cfg_outputs]

source /opt/signoff/sdc.tcl
set core_tester [at_mean_arrival clk]
set cfg_tester  [at_mean_arrival cfg_clk]

# ----------------------------------------------------------------------------
# clk ports, tester timing
# ----------------------------------------------------------------------------

# With the synchronizers bypassed, the tester drives both resets in step with
# their clocks.
set_input_delay  {*}$core_tester -max 4000.0 $core_inputs
set_input_delay  {*}$core_tester -min    0.0 $core_inputs
set_output_delay {*}$core_tester -max 4000.0 $core_outputs
set_output_delay {*}$core_tester -min    0.0 $core_outputs

# ----------------------------------------------------------------------------
# cfg_clk ports, tester timing
# ----------------------------------------------------------------------------

set_input_delay  {*}$cfg_tester -max 4000.0 $cfg_inputs
set_input_delay  {*}$cfg_tester -min    0.0 $cfg_inputs
set_output_delay {*}$cfg_tester -max 4000.0 $cfg_outputs
set_output_delay {*}$cfg_tester -min    0.0 $cfg_outputs

# ----------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# ----------------------------------------------------------------------------

# The two clocks stay unrelated in shift mode, and no chain crosses between
# them. The crossings keep the functional mode's structure, bounded by one
# shift period, and hold has no meaning on them.
set sync_stages   [get_pins -hierarchical {*_sync.stage1*/D}]
set held_settings [get_cells {u_config.u_bank.g_member* u_config.u_bank.group_id* u_config.u_bank.frame_words*
    u_config.u_bank.member_enable* u_config.u_bank.multiframe_frames*}]
set held_result   [get_pins -hierarchical {u_config.u_commit.held_result*/D}]
set held_status   [get_cells {u_status_hold.hold*}]

# Levels into the synchronizers.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks cfg_clk] -to $sync_stages
# Levels into the synchronizers (as above).
set_false_path -hold -from [get_clocks cfg_clk] -to $sync_stages
# Levels into the synchronizers (as above).
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to $sync_stages
# Levels into the synchronizers (as above).
set_false_path -hold -from [get_clocks clk] -to $sync_stages

# Held settings bank into the core.
set_max_delay $shift_period -ignore_clock_latency -from $held_settings -to [get_clocks clk]
# Held settings bank (as above).
set_false_path -hold -from $held_settings -to [get_clocks clk]

# Held commit result into the configuration side.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to $held_result
# Held commit result (as above).
set_false_path -hold -from [get_clocks clk] -to $held_result

# Held status into the mirror.
set_max_delay $shift_period -ignore_clock_latency -from $held_status -to [get_clocks cfg_clk]
# Held status (as above).
set_false_path -hold -from $held_status -to [get_clocks cfg_clk]


# Test mode bypasses the synchronizers, so the handshake levels and core
# ready reach the other domain's registers directly. Shift moves only the
# chains, which never cross, so these paths keep a bound and no hold check.
set clk_levels [get_cells {u_engine.commit_ack* u_status_hold.status_ack* core_ready*}]
set cfg_levels [get_cells {u_config.u_commit.request* u_config.u_mirror.status_request*}]

# Levels from clk into cfg_clk through the bypass.
set_max_delay $shift_period -ignore_clock_latency -from $clk_levels -to [get_clocks cfg_clk]
# Levels from clk (as above).
set_false_path -hold -from $clk_levels -to [get_clocks cfg_clk]
# Levels from cfg_clk into clk through the bypass.
set_max_delay $shift_period -ignore_clock_latency -from $cfg_levels -to [get_clocks clk]
# Levels from cfg_clk (as above).
set_false_path -hold -from $cfg_levels -to [get_clocks clk]
