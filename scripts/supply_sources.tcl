# ============================================================================
# supply_sources.tcl : bump feed points for the top's IR analysis
# ============================================================================

source scripts/check_session.tcl

set database [check_env DATABASE [lindex [level_files birzai_elm TT] 0]]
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
# Bump map
# ============================================================================

# Rows 25 um apart, each of one rail, VDD and VSS in turn from the south.
# Bumps in a row are 50 um apart, and each row is shifted by 25 um from the
# row below, so each rail stands on its own 50 um square lattice. The west
# column lies 1.9 um past a multiple of 25 um, so that every slice midline,
# where the analysis draws the slice current, has a VDD and a VSS column
# about 12.5 um away on either side.
set bump_pitch  50.0
set row_pitch   25.0
set pad_size    16.0
set bump_origin [check_env BUMP_ORIGIN {51.9 18.91}]
set row_rails   {VDD VSS}

lassign $bump_origin origin_x origin_y
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set half   [expr {$pad_size / 2}]

# Pads lie wholly inside the outline
set bumps {VDD {} VSS {}}
for {set row 0} {$die_ly + $origin_y + $row * $row_pitch + $half <= $die_uy} {incr row} {
    set y    [expr {$die_ly + $origin_y + $row * $row_pitch}]
    set rail [lindex $row_rails [expr {$row % 2}]]
    set x    [expr {$die_lx + $origin_x + ($row % 2) * $bump_pitch / 2}]
    while {$x - $bump_pitch - $half >= $die_lx} {
        set x [expr {$x - $bump_pitch}]
    }
    for {} {$x + $half <= $die_ux} {set x [expr {$x + $bump_pitch}]} {
        dict lappend bumps $rail [list $x $y]
    }
}

# ============================================================================
# Straps of one net
# ============================================================================

# Only shapes that run at least half the die are straps, so via pads and
# channel pieces drop out. Each strap is returned as its box in um.
proc straps {net layer_name direction} {
    global die dbu
    set boxes {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} continue
            if {$direction eq "vertical" && [$shape getDY] < [$die dy] / 2} continue
            if {$direction eq "horizontal" && [$shape getDX] < [$die dx] / 2} continue
            set box {}
            foreach edge [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
                lappend box [expr {double($edge) / $dbu}]
            }
            lappend boxes $box
        }
    }
    return [lsort -unique $boxes]
}

# ============================================================================
# Feed points
# ============================================================================

# A pad joins every M9 strap of its net whose full width it covers, and the
# supply enters each such strap at its V8 arrays under the pad, where the
# analysis has its nodes. So there is one point at each crossing of such an
# M9 strap with an M8 strap of the same net that also lies wholly under the
# pad.
set lines [list \
    "# Bump feed points from $database" \
    "# Each rail's bumps on a $bump_pitch um square lattice, rows $row_pitch um apart, $pad_size um pads, first VDD bump at $bump_origin um" \
    "\[power\]"]
set unfed 0
foreach name {VDD VSS} {
    set net     [$block findNet $name]
    set columns [straps $net M9 vertical]
    set rows    [straps $net M8 horizontal]
    set points  {}
    set empty   {}
    foreach bump [dict get $bumps $name] {
        lassign $bump x y
        set count 0
        foreach column $columns {
            lassign $column column_lx column_ly column_ux column_uy
            if {$column_lx < $x - $half || $column_ux > $x + $half} continue
            set column_x [expr {($column_lx + $column_ux) / 2}]
            foreach row $rows {
                lassign $row row_lx row_ly row_ux row_uy
                if {$row_ly < $y - $half || $row_uy > $y + $half} continue
                set row_y [expr {($row_ly + $row_uy) / 2}]
                if {$column_x < $row_lx || $column_x > $row_ux || $row_y < $column_ly || $row_y > $column_uy} continue
                lappend points [format {["M9", %.3f, %.3f]} $column_x $row_y]
                incr count
            }
        }
        if {!$count} {
            lappend empty [format "(%.2f, %.2f)" $x $y]
        }
    }
    lappend lines "sources.$name = \[" "    [join $points ",\n    "]," "\]"
    puts [format "supply_sources: %s %d bumps, %d points, %d bumps with no strap of the net under the pad" \
        $name [llength [dict get $bumps $name]] [llength $points] [llength $empty]]
    if {[llength $empty]} {
        puts "supply_sources: $name bumps not fed: [join $empty {, }]"
        incr unfed [llength $empty]
    }
}

file mkdir [file dirname $out]
set stream [open $out w]
puts $stream [join $lines \n]
close $stream
puts "supply_sources: written to $out"

if {$unfed} {
    puts "supply_sources: FAIL, $unfed bumps feed no strap"
    exit 1
}
