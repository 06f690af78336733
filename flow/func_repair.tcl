# ============================================================================
# func_repair.tcl : func repair on the final global routes
# ============================================================================

set ::flow_corners     {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/timing.tcl
read_db $out/5_1_shift_hold.odb

set block [ord::get_db_block]

read_constraints $sdc_func
estimate_wires
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {![info exists congestion_iterations]} {
    set congestion_iterations 5
}
if {![info exists incremental_repair]} {
    set incremental_repair 1
}

# A level can repair data slew on these routes against a limit below the
# grade's (route_slew_limit, ps), for nets that detailed routing makes
# slower than their global routes.
if {[info exists route_slew_limit]} {
    set_max_transition $route_slew_limit [current_design]
}

# The design is routed again from the shift stage's placement, and these
# routes, repaired below, become the detailed router's guides.
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose

# ============================================================================
# Repair rounds
# ============================================================================

# Earlier repairs met slew and setup on earlier routes. Rerouted nets can
# staircase on M2 and M3 round crowded tiles: in the slice, a 42 um net to a
# RAM data pin went 20 um south of both ends and reached the pin at 167 ps.
# So func slew, setup and hold are read again on these routes and repaired,
# a round at a time, until they are met or a round gains nothing.
estimate_parasitics -global_routing
proc routed_misses {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set electrical [regexp -all {VIOLATED} [utl::teeStringEnd]]
    return [list $electrical {*}[corner_slacks]]
}
set misses [routed_misses]
for {set round 1} {$round <= 3} {incr round} {
    lassign $misses electrical setup hold
    puts [format "func: round %d, %d slew or capacitance misses, setup %.1f ps, hold %.1f ps" \
        $round $electrical $setup $hold]
    if {$electrical == 0 && $setup >= $setup_margin && $hold >= 0} break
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
            -congestion_report_file $out/reports/5_1_congestion_func_$round.rpt
    } else {
        global_route -congestion_iterations $congestion_iterations -allow_congestion \
            -congestion_report_file $out/reports/5_1_congestion_func_$round.rpt -verbose
    }
    estimate_parasitics -global_routing
    set before $misses
    set misses [routed_misses]
    if {[lindex $misses 0] >= [lindex $before 0] && [lindex $misses 1] <= [lindex $before 1]} {
        puts "func: round $round gained nothing"
        break
    }
}
report_stage "func on final routes" $out/reports/5_1_shift_func_timing.txt

write_db $out/5_1_shift.odb
