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

# ============================================================================
# Margin between the trees
# ============================================================================

# A level above feeds the two clock pins from trees of its own, which share
# nothing ahead of the pins, so its derates part their early and late
# arrivals further than this level sees. Registers that capture from the
# other tree get that spread as extra hold uncertainty, for this repair only.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# The slice's margins come from flat timing of the first full top (record
# birzai_elm_route_3): paths into ring registers lost 95 ps there against
# the slice alone, and paths into core registers 38 ps, since the top's
# pairing leaves each ring pin up to 33 ps after its core pin. The uncertainty
# set on a pin replaces the shift SDC's 8 ps.
if {$design eq "elm_slice"} {
    set cross_tree_hold {core_clk ring_clk 110 ring_clk core_clk 50}
}
set shift_hold_uncertainty 8

if {[info exists cross_tree_hold]} {
    array set tree_pins {}
    foreach pin [all_registers -clock_pins] {
        lappend tree_pins([clock_port [sta::sta_to_db_pin $pin]]) $pin
    }
    foreach {launch capture extra} $cross_tree_hold {
        set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -from [get_cells -of_objects $tree_pins($launch)] \
            -to [get_cells -of_objects $tree_pins($capture)]]
        set capture_pins {}
        foreach path $paths {
            lappend capture_pins [get_pins -of_objects [get_cells -of_objects [$path pin]] \
                -filter "direction == input && is_clock"]
        }
        set capture_pins [lsort -unique $capture_pins]
        set_clock_uncertainty -hold [expr {$shift_hold_uncertainty + $extra}] $capture_pins
        puts [format "shift: %d registers on the %s tree capture from the %s tree, hold margin +%d ps" \
            [llength $capture_pins] $capture $launch $extra]
    }
}
report_stage "shift before repair" $out/reports/5_1_shift_before.txt

# ============================================================================
# Repair
# ============================================================================

if {$incremental_repair} {
    global_route -start_incremental
}

repair_hold $hold_margin 80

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
