# ============================================================================
# clock_layers.tcl : routed layers of every clock net
# ============================================================================

source scripts/check_session.tcl
source scripts/clock_nets.tcl
source scripts/clock_wires.tcl

set design   $::env(DESIGN)
set database [lindex [level_files $design SS] 0]
set out      build/checks/$design
file mkdir $out

# Allowed layers of clock nets above the leaves
set allowed_layers [dict get {
    elm_slice  {M5 M6}
    birzai_elm {M6 M7}
} $design]

if {![file exists $database]} {
    puts "clock_layers $design: FAIL, no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock nets
# ============================================================================

set nets [trace_clock_nets $block $clock_ports]
set report [open $out/clock_layers.rpt w]
puts $report [format "%-48s %5s %-5s %s" net level kind "wire length by layer (um), pin access apart"]

set trunks   0
set leaves   0
set unrouted {}
set strays   {}
dict for {name record} $nets {
    lassign $record level driver leaf pins
    set wire [[$block findNet $name] getWire]
    set kind [expr {$leaf ? "leaf" : "trunk"}]
    if {$leaf} {
        incr leaves
    } else {
        incr trunks
    }
    if {$wire eq "NULL"} {
        puts $report [format "%-48s %5d %-5s %s" $name $level $kind "not routed"]
        lappend unrouted $name
        continue
    }
    set text {}
    set outside 0
    dict for {layer figures} [layer_lengths [$block findNet $name] $allowed_layers] {
        lassign $figures routed reach
        append text [format " %s %.2f" $layer [expr {$routed / double($dbu)}]]
        if {$reach > 0} {
            append text [format " (+%.2f access)" [expr {$reach / double($dbu)}]]
        }
        if {$layer ni $allowed_layers && $routed > 0} {
            set outside [expr {$outside + $routed}]
        }
    }
    puts $report [format "%-48s %5d %-5s%s" $name $level $kind $text]
    if {!$leaf && $outside > 0} {
        lappend strays [format "%s (%.2f um outside %s)" $name [expr {$outside / double($dbu)}] [join $allowed_layers -]]
    }
}
close $report

# ============================================================================
# Verdict
# ============================================================================

puts "clock_layers $design: $trunks nets above the leaves, $leaves leaf nets, report $out/clock_layers.rpt"
foreach item [lrange $strays 0 19] {
    puts "  outside the pair: $item"
}
if {[llength $unrouted]} {
    puts "  [llength $unrouted] clock nets not routed, first: [lindex $unrouted 0]"
}
if {!$trunks} {
    puts "clock_layers $design: FAIL, no clock tree above the leaves"
    exit 1
}
if {[llength $strays] || [llength $unrouted]} {
    puts "clock_layers $design: FAIL, [llength $strays] nets above the leaves leave [join $allowed_layers -], [llength $unrouted] not routed"
    exit 1
}
puts "clock_layers $design: pass, every net above the leaves is on [join $allowed_layers -]"
