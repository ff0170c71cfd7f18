# ============================================================================
# deskew_lane.func.sdc      Partition constraints, functional mode
# ============================================================================

# Times in ps, loads in fF. Port budgets are derived from the top's floorplan
# in the flow notes, section 2.

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

set clk_period 709.0

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds scan shift and test mode off.
set_case_analysis 0 [get_ports test_mode]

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

set data_outputs [get_ports {out_* sts_* scan_out*}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 $data_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Member input, south edge
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max 330.0 [get_ports in_*]
set_input_delay {*}$outside -min   0.0 [get_ports in_*]

# ----------------------------------------------------------------------------
# North edge: commands, settings, reset, scan
# ----------------------------------------------------------------------------

set north_inputs [get_ports {ctl_* set_* rst_n scan_in*}]
set_input_delay {*}$outside -max 200.0 $north_inputs
set_input_delay {*}$outside -min   0.0 $north_inputs

# ----------------------------------------------------------------------------
# North edge: words, status, scan
# ----------------------------------------------------------------------------

set_output_delay {*}$outside -max 200.0 $data_outputs
set_output_delay {*}$outside -min   0.0 $data_outputs
