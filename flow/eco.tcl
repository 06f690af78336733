# ============================================================================
# eco.tcl : repair of the last misses on the routed database
# ============================================================================

set ::flow_corners     {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

# Detailed route is half of a level's run time and scales with threads, so
# it takes 8, pinned like the rest so that runs repeat.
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
report_stage "routed" $out/reports/5_3_routed_timing.txt

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set electrical [regexp -all {VIOLATED} [utl::teeStringEnd]]
puts [format "eco: routed setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" \
    $setup_slack $hold_slack $electrical]
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
    puts "eco: nothing to repair"
    exit
}

# The repair below is held back. On the routed slice, detailed_route after
# it stopped with "pin not visited" on nets far from the new buffers and a
# connectivity break on ring_in_data[19], so the routed database goes on
# unchanged and its misses are listed.
set eco_repair 0
if {!$eco_repair} {
    puts "eco: repair held back, routed database kept"
    exit
}

# ============================================================================
# Repair
# ============================================================================

# Cells are recorded with their master and place, so the nets of every new,
# resized or moved cell can be rerouted afterwards.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization 85
set guarded [ram_input_nets $block $ram_masters]
if {[llength $guarded]} {
    set_dont_touch [get_nets $guarded]
}
repair_timing -hold -hold_margin $hold_margin -max_utilization 85
if {[llength $guarded]} {
    unset_dont_touch [get_nets $guarded]
}

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental -allow_congestion
detailed_route -output_drc $out/reports/5_3_eco_drc.rpt \
    -droute_end_iter 64 -verbose 1

write_db $out/5_3_eco.odb
