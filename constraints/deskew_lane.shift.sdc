# ============================================================================
# deskew_lane.shift.sdc     Partition constraints, scan shift mode
# ============================================================================

# Times in ps, loads in fF. The tester drives every port at 10 ns, with
# inputs and outputs given 40% of the period each.

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

set clk_period 10000.0

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test mode holds the SRAMs deselected.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
# The SRAM has a typical view only, so its arcs take 10% each way.
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set data_inputs  [get_ports {in_* ctl_* set_* rst_n scan_in*}]
set data_outputs [get_ports {out_* sts_* scan_out*}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 $data_outputs

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# All ports, tester timing
# ----------------------------------------------------------------------------

set_input_delay  {*}$tester -max 4000.0 $data_inputs
set_input_delay  {*}$tester -min    0.0 $data_inputs
set_output_delay {*}$tester -max 4000.0 $data_outputs
set_output_delay {*}$tester -min    0.0 $data_outputs
