# ============================================================================
# flat_timing.tcl : setup and hold across both levels, flat
# ============================================================================

source scripts/check_session.tcl

set design birzai_elm
set corner $::env(CORNER)
set mode   $::env(MODE)
set out    build/checks/$design
set tag    "flat_timing $mode $corner"
file mkdir $out

if {[catch {
    read_levels $design $corner
    read_mode $design $mode $corner
    read_slice_exceptions $mode
} message]} {
    puts "$tag: FAIL, $message"
    exit 1
}

# ============================================================================
# Annotation
# ============================================================================

if {[catch {unannotated_drivers} missing]} {
    puts "$tag: FAIL, $missing"
    exit 1
}
set unannotated [llength $missing]

# ============================================================================
# Slack
# ============================================================================

set report $out/flat_timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} >> $report
report_checks -path_delay min -fields {slew cap fanout} >> $report

set misses {}
set figures {}
foreach {side check} {max setup min hold} {
    sta::redirect_string_begin
    report_worst_slack -$side -digits 1
    report_tns -$side -digits 1
    set text [sta::redirect_string_end]
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> wns] ||
        ![regexp {tns \S+ (-?[0-9.]+)} $text -> tns]} {
        puts "$tag: FAIL, $check slack not reported:\n$text"
        exit 1
    }
    lappend figures "$check WNS $wns ps TNS $tns ps"
    if {$wns < 0} {
        lappend misses "$check WNS $wns ps"
    }
}
puts "$tag: [join $figures {, }], $unannotated unannotated drivers, report $report"

if {$unannotated > 0} {
    lappend misses "$unannotated drivers without parasitics"
}
if {[llength $misses]} {
    puts "$tag: FAIL, [join $misses {, }]"
    exit 1
}
puts "$tag: pass"
