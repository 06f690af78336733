# ============================================================================
# clock_tree.tcl : insertion delay and skew against the targets
# ============================================================================

source scripts/check_session.tcl

set design $::env(DESIGN)
set corner [check_env CORNER SS]
set mode   func
set out    build/checks/$design
set tag    "clock_tree $design $corner"
file mkdir $out

# Targets in ps: insertion from the design's own clock port, and skew over
# every register and RAM clock pin beneath it, slices included at the top.
set targets [dict get {
    elm_slice  {insertion 350 skew 80}
    birzai_elm {insertion 600 skew 100}
} $design]

if {[catch {
    read_levels $design $corner
    read_mode $design $mode $corner
} message]} {
    puts "$tag: FAIL, $message"
    exit 1
}

# ============================================================================
# Clock pin arrivals
# ============================================================================

# Late arrivals of the rising edge, with the grade derates of the corner.
set report [open $out/clock_tree_$corner.rpt w]
set misses {}
foreach clock {core_clk ring_clk} {
    set sinks [clock_sink_pins $clock]
    set earliest ""
    set latest   ""
    set missing  0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e20} {
            incr missing
            continue
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
    }
    if {$latest eq ""} {
        puts "$tag: FAIL, no arrival at any $clock clock pin"
        exit 1
    }
    set insertion [lindex $latest 0]
    set skew      [expr {$insertion - [lindex $earliest 0]}]
    set line [format "%-8s %5d pins  insertion %6.1f ps (target %d)  skew %6.1f ps (target %d)  earliest %s  latest %s" \
        $clock [llength $sinks] $insertion [dict get $targets insertion] \
        $skew [dict get $targets skew] [lindex $earliest 1] [lindex $latest 1]]
    puts $report $line
    puts "$tag: $line"
    if {$missing} {
        lappend misses "$missing $clock clock pins without arrival"
    }
    if {$insertion > [dict get $targets insertion]} {
        lappend misses [format "%s insertion %.1f ps" $clock $insertion]
    }
    if {$skew > [dict get $targets skew]} {
        lappend misses [format "%s skew %.1f ps" $clock $skew]
    }
}
close $report

# ============================================================================
# Verdict
# ============================================================================

if {[llength $misses]} {
    puts "$tag: FAIL, [join $misses {, }]"
    exit 1
}
puts "$tag: pass"
