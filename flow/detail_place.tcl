# ============================================================================
# detail_place.tcl : repair, legal placement and placed timing
# ============================================================================

source flow/open.tcl
source flow/timing.tcl
read_db $out/3_1_gpl.odb

set block [ord::get_db_block]

read_constraints $sdc_func
estimate_wires
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ============================================================================
# Repair
# ============================================================================

repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_electrical

repair_timing -setup -skip_last_gasp -max_utilization 80

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement

# Legalization moves some repair buffers away from the wires they were
# sized for, so repair and legalization run once more.
estimate_parasitics -placement
repair_electrical
detailed_placement
optimize_mirroring
check_placement -verbose

# The rails now meet every cell
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ============================================================================
# Threshold mix
# ============================================================================

# Repair reaches for SLVT on critical paths. Past the limit, the SLVT cells
# with the most slack go back to LVT, which has the same footprint.
estimate_parasitics -placement
set cells {}
set slvt  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lappend cells $inst
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        lappend slvt $inst
    }
}
set excess [expr {[llength $slvt] - int($slvt_limit * [llength $cells])}]
if {$excess > 0} {
    set ranked {}
    foreach inst $slvt {
        set pin [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
        lappend ranked [list [get_property $pin slack_max] $inst]
    }
    foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
        set inst [lindex $item 1]
        set lvt [regsub {_SL$} [[$inst getMaster] getName] _L]
        $inst swapMaster [[ord::get_db] findMaster $lvt]
    }
    puts "threshold mix: $excess SLVT cells returned to LVT"
}
set slvt_count 0
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt_count
    }
}
puts [format "threshold mix: %d cells, %d SLVT (%.1f%%)" [llength $cells] $slvt_count \
    [expr {100.0 * $slvt_count / [llength $cells]}]]

# ============================================================================
# Placed timing
# ============================================================================

estimate_parasitics -placement
set report $out/reports/3_place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

puts [format "placed timing at SS: worst slack %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_design_area

write_db $out/3_place.odb
write_verilog $out/3_place.v
write_def $out/3_place.def
