# ============================================================================
# clock_layers.tcl : routed layers of every clock net
# ============================================================================

source scripts/check_session.tcl
source scripts/clock_nets.tcl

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
# Wire length by layer
# ============================================================================

# Wire on another layer within 1 um of a cell or port of the net counts as
# pin access, because every pin of the tree's cells is on M1 and the router
# leaves short stubs beside the via stacks. It is reported apart.
set access_reach [expr {int(1.0 * $dbu)}]

proc access_boxes {net} {
    global access_reach
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend boxes [list [expr {[$box xMin] - $access_reach}] [expr {[$box yMin] - $access_reach}] \
                            [expr {[$box xMax] + $access_reach}] [expr {[$box yMax] + $access_reach}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $access_reach}] [expr {[$box yMin] - $access_reach}] \
                            [expr {[$box xMax] + $access_reach}] [expr {[$box yMax] + $access_reach}]]
    }
    return $boxes
}

# Returns {layer {routed length access length} ...} in database units
proc layer_lengths {net allowed} {
    set lengths {}
    set boxes [access_boxes $net]
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} continue
            set layer  [[$shape getTechLayer] getName]
            set length [$shape getLength]
            set access 0
            if {$layer ni $allowed} {
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
                        set access 1
                        break
                    }
                }
            }
            if {![dict exists $lengths $layer]} {
                dict set lengths $layer {0 0}
            }
            lassign [dict get $lengths $layer] routed reach
            if {$access} {
                incr reach $length
            } else {
                incr routed $length
            }
            dict set lengths $layer [list $routed $reach]
        }
    }
    return $lengths
}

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
