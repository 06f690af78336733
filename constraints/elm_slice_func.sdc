# ============================================================================
# elm_slice_func.sdc : slice constraints, functional mode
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

# Every boundary port is registered on both sides. Of the 915 ps left after
# setup uncertainty, the top takes 600 ps for the spine register and its
# wire to the slice, and the slice keeps 315 ps for the wire from its pin to
# the first or last flop. The ring budgets are half the ring period, as at
# the top.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

set lookup_in   [get_ports {lk_valid lk_data[*]}]
set lookup_out  [get_ports {stall res_valid res_marker res_data[*]}]
set update_in   [get_ports {su_valid su_data[*]}]
set update_out  [get_ports {su_ready sd_valid sd_data[*]}]
set ring_in     [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out    [get_ports {ring_out_valid ring_out_data[*]}]

# Lookup
set_input_delay  {*}$core_reference -max 600 $lookup_in
set_input_delay  {*}$core_reference -min 0   $lookup_in
set_output_delay {*}$core_reference -max 600 $lookup_out
set_output_delay {*}$core_reference -min 0   $lookup_out

# Update
set_input_delay  {*}$core_reference -max 600 $update_in
set_input_delay  {*}$core_reference -min 0   $update_in
set_output_delay {*}$core_reference -max 600 $update_out
set_output_delay {*}$core_reference -min 0   $update_out

# Resets, already synchronized by the top
set_input_delay  {*}$core_reference -max 600  [get_ports core_rst_n]
set_input_delay  {*}$core_reference -min 0    [get_ports core_rst_n]
set_input_delay  {*}$ring_reference -max 2000 [get_ports ring_rst_n]
set_input_delay  {*}$ring_reference -min 0    [get_ports ring_rst_n]

# Ring
set_input_delay  {*}$ring_reference -max 2000 $ring_in
set_input_delay  {*}$ring_reference -min 0    $ring_in
set_output_delay {*}$ring_reference -max 2000 $ring_out
set_output_delay {*}$ring_reference -min 0    $ring_out

# Scan chains, which start and end on core flops
set_input_delay  {*}$core_reference -max 600 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_reference -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0   [get_ports {scan_out[*]}]

# ============================================================================
# Core and ring crossings
# ============================================================================

# Each bound is one core period, the shortest time that any crossing signal
# is held before it is used. Hold is not checked on these paths, because the
# two clocks have no phase relation.
set crossing_bound 943
set request_sync   [get_pins {u_slice_ring.u_ring_access.u_request_sync.meta_reg/D}]
set ring_syncs     [get_pins {u_slice_ring.u_ring_access.u_acknowledge_sync.meta_reg/D
                              u_slice_ring.u_ring_access.u_core_reset_sync.meta_reg/D}]
set ring_fields    [get_cells {u_slice_ring.reg_write_reg
                               u_slice_ring.reg_address[*]_reg
                               u_slice_ring.reg_wdata[*]_reg}]
set core_fields    [get_cells {u_slice_ring.u_ring_access.held_rdata[*]_reg
                               u_slice_ring.u_ring_access.held_error_reg}]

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
