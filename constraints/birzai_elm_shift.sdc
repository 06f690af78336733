# ============================================================================
# birzai_elm_shift.sdc : top constraints, scan shift mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# The tester drives both clock ports from one 100 MHz clock, so both domains
# are timed as one clock and the chains cross them through lockup latches.
create_clock -name scan_clk -period 10000 [get_ports {core_clk ring_clk}]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source constraints/grade.tcl

# ============================================================================
# Mode
# ============================================================================

# Every flop shifts
set_case_analysis 1 [get_ports scan_en]
# Every clock gate is open
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# The tester takes 30% of the shift period on each side.
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]
set shift_budget   3000

set data_inputs [all_inputs -no_clocks]
set_input_delay  {*}$scan_reference -max $shift_budget $data_inputs
set_input_delay  {*}$scan_reference -min 0             $data_inputs
set_output_delay {*}$scan_reference -max $shift_budget [all_outputs]
set_output_delay {*}$scan_reference -min 0             [all_outputs]
