# ============================================================================
# clock_arrivals.tcl : clock arrivals at the registers for the integration notes
# ============================================================================

# A flat session of both levels' final netlists and parasitics at one
# corner, func mode, with the grade derates. For each clock it prints the
# earliest early arrival and the latest late arrival of the rising edge
# over every register clock pin, RAM clock pins included, and the mean late
# arrival over the top's own registers, from which the port budgets count.
# These are the rows of the clock table in the integration notes, section
# Clocks. The script is no sign-off check: it fails only when it cannot
# measure.

source scripts/check_session.tcl

set corner $::env(CORNER)
set out    build/checks/birzai_elm
set tag    "clock_arrivals $corner"
file mkdir $out

if {[catch {
    read_levels birzai_elm $corner
    read_mode birzai_elm func $corner
    read_slice_exceptions func
} message]} {
    puts "$tag: FAIL, $message"
    exit 1
}

if {[catch {unannotated_drivers} missing]} {
    puts "$tag: FAIL, $missing"
    exit 1
}
if {[llength $missing]} {
    puts "$tag: FAIL, [llength $missing] drivers without parasitics"
    exit 1
}

proc measured {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set report [open $out/clock_arrivals_$corner.rpt w]
foreach clock {core_clk ring_clk} {
    set sinks [clock_sink_pins $clock]
    set earliest ""
    set latest   ""
    set own      {}
    foreach pin $sinks {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![measured $early] || ![measured $late]} {
            puts "$tag: FAIL, no arrival at [get_full_name $pin]"
            exit 1
        }
        if {$earliest eq "" || $early < [lindex $earliest 0]} {
            set earliest [list $early [get_full_name $pin]]
        }
        if {$latest eq "" || $late > [lindex $latest 0]} {
            set latest [list $late [get_full_name $pin]]
        }
        if {![string match u_slice* [get_full_name $pin]]} {
            lappend own $late
        }
    }
    if {$latest eq "" || ![llength $own]} {
        puts "$tag: FAIL, no $clock register clock pins"
        exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}$own] / double([llength $own])}]
    set line [format "%-8s %5d pins  earliest %6.1f ps at %s  latest %6.1f ps at %s  mean at the top's %d registers %6.1f ps" \
        $clock [llength $sinks] [lindex $earliest 0] [lindex $earliest 1] \
        [lindex $latest 0] [lindex $latest 1] [llength $own] $mean]
    puts $report $line
    puts "$tag: $line"
}
close $report
