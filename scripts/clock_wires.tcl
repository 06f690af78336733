# ============================================================================
# clock_wires.tcl : routed wire of clock nets by layer
# ============================================================================

# Shared by the clock layer check and the ECO stage, which holds clock nets
# through its repair routes and checks them after each.

# Wire on another layer within 1 um of a cell or port of the net counts as
# pin access, because every pin of the tree's cells is on M1 and the router
# leaves short stubs beside the via stacks. It is reported apart.
proc access_boxes {net} {
    set reach [expr {int(1.0 * [[$net getBlock] getDbUnitsPerMicron])}]
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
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

# Routed length of a net outside the allowed layers, pin access apart, in
# database units; 0 for a net without wire
proc outside_length {net allowed} {
    if {[$net getWire] eq "NULL"} {
        return 0
    }
    set outside 0
    dict for {layer figures} [layer_lengths $net $allowed] {
        if {$layer ni $allowed} {
            incr outside [lindex $figures 0]
        }
    }
    return $outside
}
