# ============================================================================
# timing.tcl : RAM input guard and stage timing report
# ============================================================================

# Nets from the address select ahead of each RAM through its buffers to the
# address pins. Hold repair must not buffer them, because they carry the
# lookup path as well as the update engine's.
proc ram_input_nets {block ram_masters} {
    set nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $ram_masters} continue
        foreach iterm [$inst getITerms] {
            if {![string match addr_in* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            while {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend nets [$net getName]
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set cell [$driver getInst]
                if {![string match BUFx* [[$cell getMaster] getName]]} break
                set net [[$cell findITerm A] getNet]
            }
        }
    }
    return [lsort -unique $nets]
}

# The test enables are constant under case analysis in both modes, and the
# resizer leaves constant nets alone, so they are repaired with it lifted.
# Wires are estimated short of the routed ones, so slew and capacitance are
# met with a margin at every stage before routing.
proc repair_electrical {{margin ""}} {
    global scan_enable electrical_margin
    if {$margin eq ""} {
        set margin $electrical_margin
    }
    set test_ports [get_ports [list $scan_enable test_mode]]
    unset_case_analysis $test_ports
    repair_design -slew_margin $margin -cap_margin $margin
    set_case_analysis 0 $test_ports
}

# Setup and hold at every loaded corner, clock insertion and skew, and the
# transition and capacitance misses.
proc report_stage {stage report} {
    set channel [open $report w]
    close $channel
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        report_checks -path_delay max -scenes $name -group_path_count 3 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
        report_checks -path_delay min -scenes $name -group_path_count 3 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
        puts [format "%s timing at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $stage $name \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    report_clock_skew -setup -digits 1 >> $report
    report_clock_skew -hold -digits 1 >> $report
    report_clock_latency -include_internal_latency -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area >> $report
    report_clock_skew -setup -digits 1
    report_clock_latency -include_internal_latency -digits 1
    report_check_types -max_slew -max_capacitance -violators
    report_design_area
}
