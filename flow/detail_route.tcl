# ============================================================================
# detail_route.tcl : detailed route and antenna check
# ============================================================================

set ::flow_corners     {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

# Detailed route is half of a level's run time and scales with threads, so
# it takes 14 of the machine's 15 cores, pinned like the rest so that runs
# repeat. The count is not taken from the caller, because the stage sums do
# not hold it, and only the slice's route has been seen to come out the
# same at another count (8, 12 and 14, records elm_slice_drt_2 and
# signoff_4).
set_thread_count 14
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
