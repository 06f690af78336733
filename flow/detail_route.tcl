# ============================================================================
# detail_route.tcl : detailed route and antenna check
# ============================================================================

set ::flow_corners     {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

# Detailed route is half of a level's run time and scales with threads, so
# it takes 8, pinned like the rest so that runs repeat. ROUTE_THREADS gives
# more to a level routed alone. The slice's first two passes wrote the same
# DEF, byte for byte, at 8 and at 12 threads (record elm_slice_drt_2).
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
read_db $out/5_1_shift.odb

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

if {[info exists move_clock_guides] && $move_clock_guides} {
    source flow/clock_guides.tcl
}

# ============================================================================
# Route
# ============================================================================

detailed_route -output_drc $out/reports/5_2_route_drc.rpt -output_maze $out/logs/5_2_maze.log \
    -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1

# ASAP7's technology LEF states no antenna rules and the kit has no diode
# cell, so the check stands in for a repair.
check_antennas -report_file $out/reports/5_2_antenna.rpt

write_db $out/5_2_route.odb
