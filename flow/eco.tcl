# ============================================================================
# eco.tcl : repair of the last misses on the routed database
# ============================================================================

set ::flow_corners     {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

# Extraction and the repair route take 8 threads, pinned like the rest so
# that runs repeat.
set_thread_count 8

source flow/timing.tcl
read_db $out/5_2_route.odb

set block [ord::get_db_block]

read_constraints $sdc_func
estimate_wires
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Extracted timing
# ============================================================================

# Extraction drops the router's patches from the database, so the routed
# database is written first and stands unless a repair replaces it.
write_db $out/5_3_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_3_eco_routed.spef
foreach corner $::flow_corners {
    read_spef -corner $corner $out/5_3_eco_routed.spef
}

# Sign-off reads the SDC after the parasitics, and the port budgets follow
# the register arrivals that they give, so the constraints are read again.
read_constraints $sdc_func
report_stage "routed" $out/reports/5_3_routed_timing.txt

lassign [corner_slacks] setup_slack hold_slack
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set electrical [regexp -all {VIOLATED} [utl::teeStringEnd]]
puts [format "eco: routed setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" \
    $setup_slack $hold_slack $electrical]
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
    puts "eco: nothing to repair"
}
