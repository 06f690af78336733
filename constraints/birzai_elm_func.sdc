# ============================================================================
# birzai_elm_func.sdc : top constraints, functional mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 943  [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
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

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their enables in functional mode
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# The timing views are written without a driver on the clock ports, because
# the model would add the driver's delay to every arc.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
}

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

set request_in   [get_ports {req_valid[*] req_data[*]}]
set request_out  [get_ports {req_ready[*]}]
set response_out [get_ports {rsp_valid[*] rsp_data[*]}]
set complete_in  [get_ports {cpl_valid[*] cpl_data[*]}]
set update_in    [get_ports {upd_valid upd_data[*] upd_rsp_ready}]
set update_out   [get_ports {upd_ready upd_rsp_valid upd_rsp_data[*]}]
set ring_in      [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out     [get_ports {ring_out_valid ring_out_data[*]}]

# Request and response lanes
set_input_delay  {*}$core_reference -max 420 $request_in
set_input_delay  {*}$core_reference -min 0   $request_in
set_output_delay {*}$core_reference -max 420 [concat $request_out $response_out]
set_output_delay {*}$core_reference -min 0   [concat $request_out $response_out]

# Completions
set_input_delay  {*}$core_reference -max 380 $complete_in
set_input_delay  {*}$core_reference -min 0   $complete_in

# Update port and update response
set_input_delay  {*}$core_reference -max 330 $update_in
set_input_delay  {*}$core_reference -min 0   $update_in
set_output_delay {*}$core_reference -max 330 $update_out
set_output_delay {*}$core_reference -min 0   $update_out

# Register ring
set_input_delay  {*}$ring_reference -max 2000 $ring_in
set_input_delay  {*}$ring_reference -min 0    $ring_in
set_output_delay {*}$ring_reference -max 2000 $ring_out
set_output_delay {*}$ring_reference -min 0    $ring_out

# Scan chains. Each scan input feeds a slice's chain across the die, and
# each output leaves from the chain's last top flop, wherever the chain
# ends. Neither carries data in functional mode, so both take a nominal
# 100 ps there.
set_input_delay  {*}$core_reference -max 100 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_reference -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0   [get_ports {scan_out[*]}]

# ============================================================================
# Reset pins
# ============================================================================

# Both resets are asynchronous at the pins and enter through two-flop
# synchronizers, so each gets one period of its own clock as a bound.
set core_reset_sync [get_pins {u_core_reset_sync.meta_reg/D}]
set ring_reset_sync [get_pins {u_ring_reset_sync.meta_reg/D}]

# Core reset pin into its synchronizer
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
# Asynchronous core reset pin, bounded above
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync

# Ring reset pin into its synchronizer
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_sync
# Asynchronous ring reset pin, bounded above
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sync

# ============================================================================
# Core and ring crossings
# ============================================================================

# Each bound is one core period, the shortest time that any crossing signal
# is held before it is used. Hold is not checked on these paths, because the
# two clocks have no phase relation.
set crossing_bound 943
set request_sync   [get_pins {u_ring_head.u_access.u_request_sync.meta_reg/D}]
set ring_syncs     [get_pins {u_ring_head.u_access.u_acknowledge_sync.meta_reg/D
                              u_ring_head.u_access.u_core_reset_sync.meta_reg/D}]
set ring_fields    [get_cells {u_ring_head.reg_write_reg
                               u_ring_head.reg_address[*]_reg
                               u_ring_head.reg_wdata[*]_reg}]
set core_fields    [get_cells {u_ring_head.u_access.held_rdata[*]_reg
                               u_ring_head.u_access.held_error_reg}]

# The register request enters the core through a two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
# Asynchronous capture of the request, bounded above
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

# The acknowledge and the core reset enter the ring through two-flop synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $ring_syncs
# Asynchronous capture of the acknowledge and reset, bounded above
set_false_path -hold -from [get_clocks core_clk] -to $ring_syncs

# The access fields stay in ring flops from the request until the acknowledge
# is seen, and the core reads them only after the synchronized request.
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_fields -to [get_clocks core_clk]
# Held access fields, read after the synchronized request
set_false_path -hold -from $ring_fields -to [get_clocks core_clk]

# The read data and error stay in core flops until the ring has seen the
# acknowledge, and the ring reads them only then.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_fields -to [get_clocks ring_clk]
# Held read data, read after the synchronized acknowledge
set_false_path -hold -from $core_fields -to [get_clocks ring_clk]

# ============================================================================
# Scan lockup latches
# ============================================================================

# A scan chain changes domain only at a lockup latch, which the flow adds
# after global placement. With scan_en at 0 that path carries no data, so it
# gets the crossing bound and no hold check.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    set_max_delay $crossing_bound -ignore_clock_latency -from $lockups
    # Lockup latch outputs, read only in scan shift
    set_false_path -hold -from $lockups
}
