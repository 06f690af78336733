# ============================================================================
# clock_hold_view.tcl : the router sees a held clock net as it is routed
# ============================================================================

# Builds a block on the kit's technology with the clock port net core_clk
# routed on M4 and a signal wire off each end of it: on the west one that
# ends 7 nm short of the clock wire's end in x and 30 nm below it, inside
# the M4 corner spacing of 40 nm (a true marker); on the east one that
# starts 45 nm past the other end and 30 nm above, outside it (no marker).
# The router's checker (drt::check_drc) is run with the net regular, then
# with it held as the ECO stage holds a trunk before a repair route, which
# is how the router sees it during that route. Both must give the same
# markers, and the first must give the corner marker, or the case proves
# nothing. A router that reads the held wire longer than it is loses the
# west marker and adds one on the east. Exits 1 otherwise.

source flow/clock_hold.tcl

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set tech  [ord::get_db_tech]
set chip  [odb::dbChip_create [ord::get_db] $tech]
set block [odb::dbBlock_create $chip birzai_elm]
$block setDieArea  [odb::new_Rect 0 0 10000 10000]
$block setCoreArea [odb::new_Rect 0 0 10000 10000]
# The router's checker needs a gcell grid and tracks
set grid [odb::dbGCellGrid_create $block]
$grid addGridPatternX 0 10 1000
$grid addGridPatternY 0 10 1000
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set tracks [odb::dbTrackGrid_create $block $layer]
    set pitch  [$layer getPitch]
    $tracks addGridPatternX 0 [expr {10000 / $pitch}] $pitch
    $tracks addGridPatternY 0 [expr {10000 / $pitch}] $pitch
}
foreach port $clock_ports {
    odb::dbBTerm_create [odb::dbNet_create $block $port] $port
}

# A two-point M4 wire: 24 nm wide, its ends extended by 12 nm
proc m4_wire {net x0 y0 x1 y1} {
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
    $encoder addPoint $x0 $y0
    $encoder addPoint $x1 $y1
    $encoder end
}
# core_clk spans x 2042 to 3012 and y 2032 to 2056
m4_wire [$block findNet core_clk] 2054 2044 3000 2044
# West: ends at x 2035 with its top at y 2002
m4_wire [odb::dbNet_create $block data_west] 1000 1990 2023 1990
# East: starts at x 3057 with its bottom at y 2086
m4_wire [odb::dbNet_create $block data_east] 3069 2098 4000 2098

# The router checker's markers as a sorted list of {type layer bbox}. The
# router keeps the design that it first read, so each view is checked in a
# session of its own: this script runs itself once with the net regular
# and once with it held (CLOCK_HOLD_VIEW).
proc router_markers {} {
    set folder [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
    set report [file join $folder clock_hold_view_[pid].rpt]
    file delete $report
    drt::check_drc -output_file $report
    if {![file exists $report]} {
        error "the router's checker wrote no report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    file delete $report
    set markers {}
    foreach {line type box layer} [regexp -all -inline \
        {violation type: ([^\n]+)\n[^\n]*\n\s*bbox = ([^\n]+) on Layer (\S+)} $text] {
        lappend markers [list $type $layer $box]
    }
    return [lsort $markers]
}

if {[info exists ::env(CLOCK_HOLD_VIEW)]} {
    if {$::env(CLOCK_HOLD_VIEW) eq "held"} {
        set held [hold_clock_nets $block $clock_ports {}]
        if {[dict keys $held] ne {core_clk}} {
            error "held [dict keys $held] where core_clk alone was expected"
        }
    }
    puts "markers: [list [router_markers]]"
    exit 0
}

proc view_markers {view} {
    set script [info script]
    if {[catch {exec env CLOCK_HOLD_VIEW=$view openroad -no_init -exit $script 2>@1} log]} {
        puts "clock_hold view case: FAIL, the $view session stopped: [lindex [split $log \n] end]"
        exit 1
    }
    if {![regexp -line {^markers: (.*)$} $log line markers]} {
        puts "clock_hold view case: FAIL, the $view session gave no markers line"
        exit 1
    }
    return [lindex $markers 0]
}

set regular [view_markers regular]
set corner 0
foreach marker $regular {
    if {[lrange $marker 0 1] eq {{Corner Spacing} M4}} {
        incr corner
    }
}
if {!$corner} {
    puts "clock_hold view case: FAIL, no M4 corner spacing marker with the net regular: $regular"
    exit 1
}
set seen [view_markers held]
if {$seen ne $regular} {
    puts "clock_hold view case: FAIL, the router sees the held net otherwise than the routed one"
    puts "  markers with the net regular: $regular"
    puts "  markers with the net held:    $seen"
    exit 1
}
puts "clock_hold view case: pass, the router's checker finds the same [llength $regular] markers with the net held as with it routed"
