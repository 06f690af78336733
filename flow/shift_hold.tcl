# ============================================================================
# shift_hold.tcl : hold repair in scan shift mode
# ============================================================================

set ::flow_corners     {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/timing.tcl
read_db $out/5_1_grt.odb

set block [ord::get_db_block]

# Shift mode times both clock ports as one clock, so paths between the two
# trees, and the chains, get hold checks that func mode has no reason to
# make. They are repaired here with the shift constraints, and func timing
# is read again at the routed stage.
read_constraints $sdc_shift
estimate_wires
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Route
# ============================================================================

if {![info exists congestion_iterations]} {
    set congestion_iterations 5
}
if {![info exists incremental_repair]} {
    set incremental_repair 1
}
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage "shift before repair" $out/reports/5_1_shift_before.txt

# ============================================================================
# Repair
# ============================================================================

if {$incremental_repair} {
    global_route -start_incremental
}

set guarded [ram_input_nets $block $ram_masters]
if {[llength $guarded]} {
    set_dont_touch [get_nets $guarded]
}
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
if {[llength $guarded]} {
    unset_dont_touch [get_nets $guarded]
}

detailed_placement
check_placement -verbose
if {$incremental_repair} {
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $out/reports/5_1_congestion_shift.rpt
} else {
    global_route -congestion_iterations $congestion_iterations -allow_congestion \
        -congestion_report_file $out/reports/5_1_congestion_shift.rpt -verbose
}

estimate_parasitics -global_routing
report_stage "shift" $out/reports/5_1_shift_timing.txt

write_db $out/5_1_shift_hold.odb
