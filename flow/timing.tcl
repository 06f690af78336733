# ============================================================================
# timing.tcl : corner derates, hold repair and stage timing report
# ============================================================================

# ============================================================================
# Corner derates
# ============================================================================

# OpenSTA keeps the timing derates per mode, not per corner, and the modes
# of this release cannot be switched from Tcl, so a session that loads both
# corners times both with the slow grade derates that the SDC sets. A step
# that reads the fast corner takes the fast derates from grade.tcl and
# gives the slow ones back afterwards. Only the derates are wanted, so the
# file's transition limits are skipped, because a stage may have tightened
# them (route_slew_limit).
proc grade_derates {corner} {
    set ::flow_corner $corner
    rename ::set_max_transition ::grade_max_transition
    proc ::set_max_transition {args} {}
    set failed [catch {uplevel #0 {source constraints/grade.tcl}} message]
    rename ::set_max_transition {}
    rename ::grade_max_transition ::set_max_transition
    if {$failed} {
        error $message
    }
}

# Derates for hold repair. A hold check reads early data and both clock
# sides, which take the fast corner's derates. Late data enters only setup,
# so it keeps the slow corner's derates, and the slow corner's setup, which
# the repair must not spoil, is then off by its clock derates alone.
proc hold_derates {} {
    grade_derates fast
    rename ::set_timing_derate ::grade_timing_derate
    proc ::set_timing_derate {args} {
        if {"-late" in $args && "-clock" ni $args} {
            ::grade_timing_derate {*}$args
        }
    }
    set failed [catch {grade_derates slow} message]
    rename ::set_timing_derate {}
    rename ::grade_timing_derate ::set_timing_derate
    if {$failed} {
        error $message
    }
}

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

# Hold is repaired where it binds, at the fast corner with its own derates.
# During the repair the slow corner's late clock takes 1.05 for 1.11 and
# its early clock 0.92 for 0.95, which reads its setup better than it is,
# most on the port paths, whose reference clock gets no reconvergence
# credit. The repair is therefore given as setup margin the largest gain
# that the swap shows on the worst setup endpoints.
proc repair_hold {margin utilization} {
    global ram_masters
    set guarded [ram_input_nets [ord::get_db_block] $ram_masters]
    if {[llength $guarded]} {
        set_dont_touch [get_nets $guarded]
    }
    set corner $::flow_corner
    set pins [lmap end [sta::find_timing_paths -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1] {$end pin}]
    set before [lmap pin $pins {get_property $pin slack_max}]
    hold_derates
    set setup_margin 0.0
    foreach pin $pins slack $before {
        set setup_margin [expr {max($setup_margin, [get_property $pin slack_max] - $slack)}]
    }
    puts [format "hold repair: fast derates, setup margin %.1f ps" $setup_margin]
    set failed [catch {repair_timing -hold -hold_margin $margin -setup_margin $setup_margin \
        -max_utilization $utilization} message]
    grade_derates $corner
    if {[llength $guarded]} {
        unset_dont_touch [get_nets $guarded]
    }
    if {$failed} {
        error $message
    }
}

# Worst setup and hold slack (ps) over the loaded corners, each read with
# its own derates
proc corner_slacks {} {
    set corner $::flow_corner
    set setup 1e30
    set hold  1e30
    foreach name [sta::scenes] {
        if {$name in {slow fast typical}} {
            grade_derates $name
        }
        set scene [sta::find_scene $name]
        set setup [expr {min($setup, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
        set hold  [expr {min($hold,  [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
    }
    grade_derates $corner
    return [list $setup $hold]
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

# Setup and hold at every loaded corner with its own derates, clock
# insertion and skew, and the transition and capacitance misses.
proc report_stage {stage report} {
    set channel [open $report w]
    close $channel
    set corner $::flow_corner
    foreach name [sta::scenes] {
        if {$name in {slow fast typical}} {
            grade_derates $name
        }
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
    grade_derates $corner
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
