# ============================================================================
# clock_slew.tcl : slew at every clock tree pin
# ============================================================================

source scripts/check_session.tcl
source scripts/clock_nets.tcl

set design   $::env(DESIGN)
set corner   $::env(CORNER)
set mode     $::env(MODE)
lassign [level_files $design $corner] database -> spef
set limit    60.0
set out      build/checks/$design
set tag      "clock_slew $design $mode $corner"
file mkdir $out

# ============================================================================
# Session
# ============================================================================

if {[catch {
    read_corner_libs $design $corner
    if {![file exists $database]} {
        error "no database $database"
    }
    read_db $database
    read_parasitics $spef
    read_mode $design $mode $corner
} message]} {
    puts "$tag: FAIL, $message"
    exit 1
}

if {[catch {unannotated_drivers} missing]} {
    puts "$tag: FAIL, $missing"
    exit 1
}
set unannotated [llength $missing]

# ============================================================================
# Clock tree pins
# ============================================================================

set block [ord::get_db_block]
set pins  {}
foreach {name record} [trace_clock_nets $block $clock_ports] {
    lappend pins {*}[lindex $record 3]
}
set pins [lsort -unique $pins]

set report [open $out/clock_slew_${mode}_$corner.rpt w]
puts $report [format "%-64s %9s" pin "slew (ps)"]
set worst      0.0
set worst_pin  ""
set over       {}
set unmeasured {}
set measured   [get_ports $clock_ports]
foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        lappend unmeasured $name
        continue
    }
    lappend measured $pin
}
foreach object $measured {
    set name [get_full_name $object]
    set slew [get_property $object slew_max]
    if {![string is double -strict $slew]} {
        lappend unmeasured $name
        continue
    }
    puts $report [format "%-64s %9.1f" $name $slew]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > $limit} {
        lappend over [format "%s %.1f" $name $slew]
    }
}
close $report

# ============================================================================
# Verdict
# ============================================================================

puts [format "%s: %d pins, worst %.1f ps at %s, limit %.0f ps, %d unannotated drivers" \
    $tag [llength $measured] $worst $worst_pin $limit $unannotated]
foreach item [lrange $over 0 9] {
    puts "  over: $item"
}
if {[llength $unmeasured]} {
    puts "  no slew at [llength $unmeasured] pins, first: [lindex $unmeasured 0]"
}
if {[llength $over] || [llength $unmeasured] || ![llength $pins] || $unannotated} {
    puts "$tag: FAIL, [llength $over] pins over $limit ps, [llength $unmeasured] not measured, $unannotated drivers without parasitics"
    exit 1
}
puts "$tag: pass"
