# ============================================================================
# open.tcl : session set-up shared by the OpenROAD stages
# ============================================================================

set design $::env(DESIGN)
set out    build/$design
source flow/platform.tcl
source flow/$design.tcl
file mkdir $out/reports

set_thread_count 4
if {![info exists ::flow_corner]} {
    set ::flow_corner slow
}

# The kit's Liberty has output-pin timing groups that OpenSTA reports and
# ignores.
suppress_message STA 1212

# Standard cells first, so the session takes their units (ps, fF). From
# the clock tree on, a stage loads the slow and fast corners together, so
# hold is repaired where it binds. The SDC sets the grade derates of
# ::flow_corner for both, and the steps that read the fast corner swap in
# its own (grade_derates in timing.tcl).
if {[info exists ::flow_corners]} {
    define_corners {*}$::flow_corners
    foreach corner $::flow_corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
        if {$block_views ne ""} {
            read_liberty -corner $corner [format $block_views $corner]
        }
    }
} else {
    foreach lib [corner_libs $::flow_corner] {
        read_liberty $lib
    }
    if {$block_views ne ""} {
        read_liberty [format $block_views $::flow_corner]
    }
}

# ============================================================================
# Wire estimates
# ============================================================================

proc estimate_wires {} {
    global layer_rc via_rc signal_wire_rc clock_layers
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {via resistance} $via_rc {
        set_layer_rc -via $via -resistance $resistance
    }
    set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
    set_wire_rc -clock -layer [lindex $clock_layers 0]
}

# ============================================================================
# Constraints
# ============================================================================

# A pattern in the SDC that matches nothing is only a warning to OpenSTA, so
# the warnings are caught here and stop the stage.
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "read_sdc $sdc: $message"
    }
    set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $log]
    if {[llength $misses]} {
        error "$sdc names objects that do not exist:\n[join $misses \n]"
    }
}
