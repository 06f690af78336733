# ============================================================================
# grade_missing.sdc : slice clocks without the grade set-up
# ============================================================================

create_clock -name core_clk -period 943  [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_timing_derate -early 0.95
set_timing_derate -late  1.05
