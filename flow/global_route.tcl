# ============================================================================
# global_route.tcl : global route, repair on routed wires
# ============================================================================

set ::flow_corners     {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/timing.tcl
read_db $out/4_cts.odb

set block [ord::get_db_block]

# ============================================================================
# Route
# ============================================================================

# The clock range binds only the nets above the leaves. Leaf nets route as
# signals, down to the register pins.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router repeats rounds of extra iterations, each time taking the tree's
# rule off a few more clock nets. In the slice it had not stopped after 90
# iterations of 50 or 10 a round; with 5 a round and congestion allowed it
# ended in half a minute without overflow. A level can set its own rounds
# (congestion_iterations). The router finds the clock nets through the
# SDC's clocks, so the constraints are read first: without them it found
# no clock net and laid the trunks with the signal range.
if {![info exists congestion_iterations]} {
    set congestion_iterations 5
}
read_constraints $sdc_func
global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $out/reports/5_1_congestion.rpt -verbose

estimate_wires
set_dont_use $dont_use_cells
estimate_parasitics -global_routing

# The port budgets refer to the mean register arrival at the time the SDC
# is read, and the first read has no wire estimates. With that read alone
# the stage ended 46.0 ps short of setup after its repair (record
# elm_slice_clock_4), so the SDC is read again on the routed wires.
read_constraints $sdc_func
estimate_parasitics -global_routing
report_stage "global route" $out/reports/5_1_grt_before.txt

# ============================================================================
# Repair
# ============================================================================

# The incremental router kept the routes up to date through repair in the
# slice. In the top it stopped in repair_timing with a horizontal edge usage
# of 65535 (GRT-0228), so there the repair works on the first route and the
# design is routed again afterwards (incremental_repair).
if {![info exists incremental_repair]} {
    set incremental_repair 1
}
if {$incremental_repair} {
    global_route -start_incremental
}

repair_electrical
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 80

repair_hold $hold_margin 80

detailed_placement
check_placement -verbose
if {$incremental_repair} {
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $out/reports/5_1_congestion_repair.rpt
} else {
    global_route -congestion_iterations $congestion_iterations -allow_congestion \
        -congestion_report_file $out/reports/5_1_congestion_repair.rpt -verbose
}

estimate_parasitics -global_routing
report_stage "global route" $out/reports/5_1_grt_timing.txt

write_db $out/5_1_grt.odb
