# ============================================================================
# flat_timing_uncertainty.tcl   Bad case: setup uncertainty beyond the period
# ============================================================================

set_clock_uncertainty -setup 800.0 [get_clocks clk]
