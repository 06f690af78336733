# ============================================================================
# supply_sources.tcl : M9 feed points for the top's IR analysis
# ============================================================================

source scripts/check_session.tcl

set database [check_env DATABASE [lindex [level_files birzai_elm TT] 0]]
set pitch    [check_env FEED_PITCH 21.6]
set out      [check_env OUT build/birzai_elm/supply_sources.toml]

if {![file exists $database]} {
    puts "supply_sources: FAIL, no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ============================================================================
# Straps of one net
# ============================================================================

# Only shapes that run at least half the die are straps, so via pads and
# channel pieces drop out.
proc strap_centres {net layer_name direction} {
    global die
    set centres {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} continue
            if {$direction eq "vertical"} {
                if {[$shape getDY] < [$die dy] / 2} continue
                lappend centres [expr {([$shape xMin] + [$shape xMax]) / 2}]
            } else {
                if {[$shape getDX] < [$die dx] / 2} continue
                lappend centres [expr {([$shape yMin] + [$shape yMax]) / 2}]
            }
        }
    }
    return [lsort -integer -unique $centres]
}

# ============================================================================
# Feed points
# ============================================================================

# Each point sits on an M9 strap over an M8 strap of the same net, so it
# feeds the V8 array beneath it directly. M8 straps are taken at least the
# pitch apart, from the lowest one up.
set lines [list "# M9 feed points from $database, over M8 straps at least $pitch um apart" "\[power\]"]
foreach name {VDD VSS} {
    set net     [$block findNet $name]
    set columns [strap_centres $net M9 vertical]
    set rows    {}
    foreach y [strap_centres $net M8 horizontal] {
        if {![llength $rows] || $y - [lindex $rows end] >= round($pitch * $dbu) - 1} {
            lappend rows $y
        }
    }
    if {![llength $columns] || ![llength $rows]} {
        puts "supply_sources: FAIL, $name has [llength $columns] M9 and [llength $rows] M8 straps"
        exit 1
    }

    set points {}
    foreach x $columns {
        foreach y $rows {
            lappend points [format {["M9", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    lappend lines "sources.$name = \[" "    [join $points ",\n    "]," "\]"
    puts [format "supply_sources: %s %d points, %d M9 straps by %d rows" \
        $name [llength $points] [llength $columns] [llength $rows]]
}

file mkdir [file dirname $out]
set stream [open $out w]
puts $stream [join $lines \n]
close $stream
puts "supply_sources: written to $out"
