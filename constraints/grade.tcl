# ============================================================================
# grade.tcl : long-life grade derates and transition limits
# ============================================================================

# ============================================================================
# Corner
# ============================================================================

# Sign-off names the corner in its environment, the flow in ::flow_corner.
# A session without either stops here, because a missing grade derate would
# pass unnoticed.
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    set grade_corner $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) ne ""} {
    set grade_corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::flow_corner]} {
    set grade_corner $::flow_corner
} elseif {[info exists ::env(FLOW_CORNER)]} {
    set grade_corner $::env(FLOW_CORNER)
} else {
    error "grade.tcl: no corner given (SIGNOFF_ROLE, SIGNOFF_CORNER or flow_corner)"
}

switch -regexp -- [string tolower $grade_corner] {
    {^(slow|ss|wc)} { set grade_corner slow }
    {^(fast|ff|bc)} { set grade_corner fast }
    {^(typical|tt|tc)} { set grade_corner typical }
    default { error "grade.tcl: unknown corner $grade_corner" }
}

# ============================================================================
# Derate factors
# ============================================================================

set ocv_early          0.95
set ocv_late           1.05
set grade_data_late    0.00
set grade_clock_late   0.00
set grade_clock_early  0.00
set ram_ocv            0.10

if {$grade_corner eq "slow"} {
    set grade_data_late  0.04
    set grade_clock_late 0.06
}
if {$grade_corner eq "fast"} {
    set grade_clock_early 0.03
}

# ============================================================================
# Cells and nets
# ============================================================================

set_timing_derate -early -net_delay $ocv_early
set_timing_derate -late  -net_delay $ocv_late

set_timing_derate -early -data  -cell_delay $ocv_early
set_timing_derate -late  -data  -cell_delay [expr {$ocv_late + $grade_data_late}]
set_timing_derate -early -clock -cell_delay [expr {$ocv_early - $grade_clock_early}]
set_timing_derate -late  -clock -cell_delay [expr {$ocv_late + $grade_clock_late}]

# ============================================================================
# RAM macros
# ============================================================================

# The RAMs have a typical view only, so they take 10% each way in place of
# the cells' 5%. Their arcs launch data, so the grade's data addition applies.
set grade_rams [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram_256x64}]
if {[llength $grade_rams]} {
    set_timing_derate -early -cell_delay [expr {1.0 - $ram_ocv}] $grade_rams
    set_timing_derate -late  -cell_delay [expr {1.0 + $ram_ocv + $grade_data_late}] $grade_rams
}

# ============================================================================
# Transition limits
# ============================================================================

set_max_transition 90 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# ============================================================================
# Hardened blocks
# ============================================================================

# A hardened block's timing model already carries the grade derates of its
# corner, so its cells are set back to 1.0 to avoid derating them twice.
# The models are found by their clock tree path arcs, which only
# write_timing_model gives a cell.
set grade_blocks {}
foreach cell [get_lib_cells -quiet */*] {
    foreach arcs [$cell timing_arc_sets] {
        if {[$arcs role] in {"min clock tree path" "max clock tree path"}} {
            lappend grade_blocks $cell
            break
        }
    }
}
if {[llength $grade_blocks]} {
    set_timing_derate -early -cell_delay 1.0 $grade_blocks
    set_timing_derate -late  -cell_delay 1.0 $grade_blocks
}
