# ============================================================================
# clock_guides.tcl : clock trunk guides moved onto their layer pair
# ============================================================================

source scripts/clock_nets.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Pair levels, and the pair layer of each direction
set pair_levels {}
foreach name $clock_layers {
    set layer [$tech findLayer $name]
    lappend pair_levels [$layer getRoutingLevel]
    dict set pair_layer [$layer getDirection] $layer
}
set pair_low  [tcl::mathfunc::min {*}$pair_levels]
set pair_high [tcl::mathfunc::max {*}$pair_levels]

proc routing_layer {level} {
    global tech
    return [$tech findRoutingLayer $level]
}

proc off_pair {guide} {
    global pair_low pair_high
    set level [[$guide getLayer] getRoutingLevel]
    return [expr {$level < $pair_low || $level > $pair_high}]
}

set grid   [$block getGCellGrid]
set grid_x [concat [$grid getGridX] [[$block getDieArea] xMax]]
set grid_y [concat [$grid getGridY] [[$block getDieArea] yMax]]

set gcell  [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]

proc gcell_index {value lines} {
    return [expr {max(0, min([lsearch -sorted -integer -bisect $lines $value], [llength $lines] - 2))}]
}

# ============================================================================
# Trunk nets
# ============================================================================

set trunks {}
set trunk_names {}
dict for {name record} [trace_clock_nets $block $clock_ports] {
    if {![lindex $record 2]} {
        lappend trunks [$block findNet $name]
        dict set trunk_names $name 1
    }
}

# Guide segments off the pair that span more than one gcell
proc off_pair_segments {nets} {
    global gcell
    set count 0
    foreach net $nets {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[off_pair $guide] && max([$box dx], [$box dy]) > $gcell} {
                incr count
            }
        }
    }
    return $count
}

set segments_before [off_pair_segments $trunks]
set guide_start     [clock milliseconds]

# ============================================================================
# Room on the pair
# ============================================================================

# Tracks taken on the pair layers by routing blockages, supply straps and
# the obstructions of blocks
set blockages {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend blockages [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            dict lappend blockages [[$shape getTechLayer] getName] \
                [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}

# The Tcl binding of dbTransform cannot apply itself to a rectangle, so the
# orientation is applied here to the two corners.
proc placed_box {inst x0 y0 x1 y1} {
    set transform [$inst getTransform]
    lassign [$transform getOffset] dx dy
    set points {}
    foreach {x y} [list $x0 $y0 $x1 $y1] {
        lassign [dict get [list R0 [list $x $y] R90 [list [expr {-$y}] $x] R180 [list [expr {-$x}] [expr {-$y}]] \
            R270 [list $y [expr {-$x}]] MY [list [expr {-$x}] $y] MX [list $x [expr {-$y}]] \
            MXR90 [list $y $x] MYR90 [list [expr {-$y}] [expr {-$x}]]] [$transform getOrient]] px py
        lappend points [expr {$px + $dx}] [expr {$py + $dy}]
    }
    lassign $points ax ay bx by
    return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer eq "NULL"} continue
        dict lappend blockages [$layer getName] \
            [placed_box $inst [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    }
}

# Guides of the other nets on the pair, by gcell row of a horizontal layer
# and gcell column of a vertical one. Each net counts as one track taken
# wherever its guide lies.
set demand {}
foreach net [$block getNets] {
    if {[dict exists $trunk_names [$net getName]]} continue
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {[off_pair $guide]} continue
        set box [$guide getBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set index [gcell_index [$box yMin] $grid_y]
            dict lappend demand "[$layer getName] $index" [list [$net getName] [$box xMin] [$box xMax]]
        } else {
            set index [gcell_index [$box xMin] $grid_x]
            dict lappend demand "[$layer getName] $index" [list [$net getName] [$box yMin] [$box yMax]]
        }
    }
}

# Share of a gcell run on a pair layer, across its routing direction, that
# blockages leave free
proc run_free {layer x0 y0 x1 y1} {
    global blockages
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    lassign [expr {$horizontal ? [list $y0 $y1] : [list $x0 $x1]}] low high
    set spans {}
    if {[dict exists $blockages [$layer getName]]} {
        foreach rect [dict get $blockages [$layer getName]] {
            lassign $rect bx0 by0 bx1 by1
            if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} continue
            lassign [expr {$horizontal ? [list $by0 $by1] : [list $bx0 $bx1]}] start end
            lappend spans [list [expr {max($start, $low)}] [expr {min($end, $high)}]]
        }
    }
    set taken 0
    set reach $low
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span start end
        set start [expr {max($start, $reach)}]
        if {$end > $start} {
            incr taken [expr {$end - $start}]
            set reach $end
        }
    }
    return [expr {double($high - $low - $taken) / ($high - $low)}]
}

# A run is open when blockages leave two thirds of it and the other nets'
# guides leave two tracks of that free along the run. In an ECO trial the
# detailed router left a trunk on M4 beside a strap row with three M6
# tracks free (elm_slice_clock_2), so a lower bar is not enough.
proc run_open {layer x0 y0 x1 y1} {
    global demand grid_x grid_y
    set free [run_free $layer $x0 $y0 $x1 $y1]
    if {$free < 2.0 / 3.0} {
        return 0
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    lassign [expr {$horizontal ? [list $y0 $y1 $x0 $x1] : [list $x0 $x1 $y0 $y1]}] low high along_low along_high
    set index [gcell_index $low [expr {$horizontal ? $grid_y : $grid_x}]]
    set used {}
    if {[dict exists $demand "[$layer getName] $index"]} {
        foreach item [dict get $demand "[$layer getName] $index"] {
            lassign $item name start end
            if {$start < $along_high && $end > $along_low} {
                dict set used $name 1
            }
        }
    }
    return [expr {int($free * ($high - $low) / [$layer getPitch]) - [dict size $used] >= 2}]
}

# ============================================================================
# Guide rewrite
# ============================================================================

proc add_guide {net level x0 y0 x1 y1 {via_level ""}} {
    if {$via_level eq ""} {
        set via_level $level
    }
    odb::dbGuide_create $net [routing_layer $level] [routing_layer $via_level] \
        [odb::new_Rect $x0 $y0 $x1 $y1] 0
}

# Via guides from one level up to another on a single gcell
proc add_stack {net low high x0 y0 x1 y1} {
    for {set level $low} {$level < $high} {incr level} {
        add_guide $net $level $x0 $y0 $x1 $y1 [expr {$level + 1}]
    }
    add_guide $net $high $x0 $y0 $x1 $y1
}

# A segment that spans more than one gcell moves when it lies off the pair,
# or on the pair in a run that blockages close. It goes to the pair layer of
# its direction, in its own gcell row or column when that is open and
# otherwise in the nearest open one, with a leg on the other pair layer at
# each end. Single gcell guides off the pair stay only where the net has a
# pin, so the via stacks of pin access remain.
proc move_guides {net} {
    global pair_layer pair_low pair_high grid_x grid_y
    set pins {}
    foreach guide [$net getGuides] {
        if {[$guide isConnectedToTerm]} {
            set box [$guide getBox]
            dict set pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
        }
    }
    foreach bterm [$net getBTerms] {
        set pin [$bterm getBBox]
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMin] < [$pin xMax] && [$box xMax] > [$pin xMin] && [$box yMin] < [$pin yMax] && [$box yMax] > [$pin yMin]} {
                dict set pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
            }
        }
    }

    set moved 0
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set level [$layer getRoutingLevel]
        set box   [$guide getBox]
        set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $rect x0 y0 x1 y1
        if {![off_pair $guide] && [run_free $layer {*}$rect] >= 2.0 / 3.0} continue
        set first_x [lsearch -exact $grid_x $x0]
        set last_x  [expr {[lsearch -exact $grid_x $x1] - 1}]
        set first_y [lsearch -exact $grid_y $y0]
        set last_y  [expr {[lsearch -exact $grid_y $y1] - 1}]
        if {min($first_x, $last_x, $first_y, $last_y) < 0} continue
        if {$first_x == $last_x && $first_y == $last_y} {
            if {[off_pair $guide] && ![dict exists $pins $rect]} {
                odb::dbGuide_destroy $guide
            }
            continue
        }

        set direction  [$layer getDirection]
        set horizontal [expr {$direction eq "HORIZONTAL"}]
        set target [dict get $pair_layer $direction]
        set cross  [dict get $pair_layer [expr {$horizontal ? "VERTICAL" : "HORIZONTAL"}]]

        # Nearest open row or column, up to 12 gcells away
        set lines [expr {$horizontal ? $grid_y : $grid_x}]
        set index [expr {$horizontal ? $first_y : $first_x}]
        set found -1
        for {set offset 0} {$offset <= 12 && $found < 0} {incr offset} {
            foreach candidate [lsort -unique [list [expr {$index - $offset}] [expr {$index + $offset}]]] {
                if {$candidate < 0 || $candidate >= [llength $lines] - 1} continue
                set low  [lindex $lines $candidate]
                set high [lindex $lines [expr {$candidate + 1}]]
                set open [expr {$horizontal ? [run_open $target $x0 $low $x1 $high]
                                            : [run_open $target $low $y0 $high $y1]}]
                if {$open} {
                    set found $candidate
                    break
                }
            }
        }
        if {$found < 0} {
            puts "clock_guides: [$net getName] keeps [$layer getName] guide $rect, no open run on [$target getName]"
            continue
        }

        set low  [lindex $lines $found]
        set high [lindex $lines [expr {$found + 1}]]
        if {$horizontal} {
            set ends [list [list $x0 $y0 [lindex $grid_x [expr {$first_x + 1}]] $y1] \
                           [list [lindex $grid_x $last_x] $y0 $x1 $y1]]
            add_guide $net [$target getRoutingLevel] $x0 $low $x1 $high
        } else {
            set ends [list [list $x0 $y0 $x1 [lindex $grid_y [expr {$first_y + 1}]]] \
                           [list $x0 [lindex $grid_y $last_y] $x1 $y1]]
            add_guide $net [$target getRoutingLevel] $low $y0 $high $y1
        }
        set top [expr {$found == $index ? $pair_high : [$cross getRoutingLevel]}]
        foreach end $ends {
            lassign $end ex0 ey0 ex1 ey1
            set bottom [expr {[dict exists $pins $end] ? $level : $pair_low}]
            add_stack $net [expr {min($bottom, $top)}] $top $ex0 $ey0 $ex1 $ey1
            if {$found == $index} continue
            if {$horizontal} {
                add_guide $net [$cross getRoutingLevel] $ex0 [expr {min($ey0, $low)}] $ex1 [expr {max($ey1, $high)}]
                add_stack $net $pair_low $pair_high $ex0 $low $ex1 $high
            } else {
                add_guide $net [$cross getRoutingLevel] [expr {min($ex0, $low)}] $ey0 [expr {max($ex1, $high)}] $ey1
                add_stack $net $pair_low $pair_high $low $ey0 $high $ey1
            }
        }
        odb::dbGuide_destroy $guide
        incr moved
    }
    return $moved
}

set moved 0
set changed 0
foreach net $trunks {
    set count [move_guides $net]
    incr moved $count
    if {$count} {
        incr changed
    }
}

# ============================================================================
# Jog room
# ============================================================================

# The detailed router moves a run to another track through a layer beside
# it. Where the guide holds only the run's own layer, the layers above and
# below are both outside it, and in the slice it took M4 for 41 jogs
# between M5 runs. Every segment on the pair is copied onto the other pair
# layer, so that a jog on the pair stays inside the guide. In the trial
# route the short M4 jogs only fell from 74 to 63 with it (elm_slice_clock_3).
set copied 0
foreach net $trunks {
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict set boxes [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
    foreach item [dict keys $boxes] {
        lassign $item level x0 y0 x1 y1
        if {$level < $pair_low || $level > $pair_high || max($x1 - $x0, $y1 - $y0) <= $gcell} continue
        set other [expr {$level == $pair_low ? $pair_high : $pair_low}]
        if {[dict exists $boxes [list $other $x0 $y0 $x1 $y1]]} continue
        add_guide $net $other $x0 $y0 $x1 $y1
        dict set boxes [list $other $x0 $y0 $x1 $y1] 1
        incr copied
    }
}

puts [format "clock_guides: %d of %d trunk nets, %d segments moved onto %s, %d copied across it, %d of %d left off it, %.1f s" \
    $changed [llength $trunks] $moved [join $clock_layers -] $copied [off_pair_segments $trunks] $segments_before \
    [expr {([clock milliseconds] - $guide_start) / 1000.0}]]
