# ============================================================================
# clock_hold.tcl : clock nets above the leaves held through an ECO route
# ============================================================================

# The detailed router of a repair reroutes wires around its markers, and on
# a routed database it reroutes clock trunks far more than signal nets,
# some of them off their layer pair; wire type FIXED and dont_touch do not
# stop it. It leaves a special net's wires alone and keeps its own wires
# clear of them. So each trunk net that the repair did not change is held
# for the route:
# - its wire, segments, vias and the router's patches, is copied as
#   special wires, and the net is made special; each box is given a shape
#   type (COREWIRE), since the router reads a box of shape type NONE as a
#   path between its two ends and extends it by half its width at each,
#   and would then check its own wires against held wires longer than
#   they are;
# - its pins are made special and lose their stored access points, as a
#   special net read from DEF has them (the router would otherwise write
#   access points back to them and crash);
# - its guides are taken off (the router stops on the guides of a net that
#   it does not route, DRT-0218);
# - its own wire is detached (the router would otherwise rewrite it).
# After the route each held net is made regular again with its own wire
# and guides, and the stage checks that the wire is the one it held.

source scripts/clock_nets.tcl
source scripts/clock_wires.tcl

# A net's wire as a sorted list of shapes: {layer x0 y0 x1 y1} for a
# segment or a patch, {via x y x0 y0 x1 y1} for a via at its origin.
# The path walk returns segments and vias but not the router's patches
# (RECT entries of the wire), so those are read from the wire's entries:
# a patch is given relative to the point before it, on the layer that the
# wire has there, and that point ends the last path shape or starts the
# last path whose entry lies before it.
proc wire_shapes {net} {
    set wire   [$net getWire]
    set shapes {}
    # Entries of the wire that start a path (PATH, SHORT, JUNCTION and
    # VWIRE) and that hold a patch (RECT); the low five bits of an entry's
    # opcode give its kind
    set starts {}
    set patches {}
    for {set entry 0} {$entry < [$wire length]} {incr entry} {
        set kind [expr {[$wire getOpcode $entry] & 31}]
        if {$kind in {0 1 2 13}} {
            lappend starts $entry
        } elseif {$kind == 14} {
            lappend patches $entry
        }
    }
    # Each path start and path shape as {entry layer x y}, the entry being
    # where the path starts or the shape's end point lies
    set points {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        if {[llength $points] && ![llength $starts]} {
            error "clock_hold: [$net getName] has more paths than path entries"
        }
        set point [$path cget -point]
        lappend points [list [lindex $starts 0] [[$path cget -layer] getName] [$point getX] [$point getY]]
        set starts [lrange $starts 1 end]
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            set point [$piece cget -point]
            lappend points [list [$piece cget -junction_id] [[$piece cget -layer] getName] \
                [$point getX] [$point getY]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list [$via getName] [$point getX] [$point getY] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    if {[llength $starts]} {
        error "clock_hold: [$net getName] has path entries that the path walk did not return"
    }
    foreach patch $patches {
        set owner {}
        foreach candidate $points {
            set at [lindex $candidate 0]
            if {$at < $patch && (![llength $owner] || $at > [lindex $owner 0])} {
                set owner $candidate
            }
        }
        if {![llength $owner]} {
            error "clock_hold: the patch at entry $patch of [$net getName] has no point before it"
        }
        lassign $owner at layer x y
        lappend shapes [list $layer \
            [expr {$x + [$wire getData $patch]}] \
            [expr {$y + [$wire getData [expr {$patch + 1}]]}] \
            [expr {$x + [$wire getData [expr {$patch + 2}]]}] \
            [expr {$y + [$wire getData [expr {$patch + 3}]]}]]
    }
    return [lsort -unique $shapes]
}

# Trunk nets of the clock ports with their length outside the layer pair
proc trunk_outside {block ports allowed} {
    set outside {}
    dict for {name record} [trace_clock_nets $block $ports] {
        if {![lindex $record 2]} {
            dict set outside $name [outside_length [$block findNet $name] $allowed]
        }
    }
    return $outside
}

# A net's guides as {layer via_layer x0 y0 x1 y1 congested jumper
# connected}
proc net_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return $guides
}

# Makes each routed trunk net that is not in skip special, with its wire
# copied as special wires, then detached, and without its guides. Returns
# name -> {wire shapes, guides, wire}. A via whose copy does not cover its
# shape exactly stops the stage.
proc hold_clock_nets {block ports skip} {
    set tech [ord::get_db_tech]
    set held {}
    dict for {name record} [trace_clock_nets $block $ports] {
        if {[lindex $record 2] || [dict exists $skip $name]} continue
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL" || [$net isSpecial]} continue
        set shapes [wire_shapes $net]
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[llength $shape] == 5} {
                lassign $shape layer x0 y0 x1 y1
                odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 COREWIRE
                continue
            }
            lassign $shape via x y x0 y0 x1 y1
            set master [$tech findVia $via]
            if {$master eq "NULL"} {
                set master [$block findVia $via]
            }
            set box [odb::dbSBox_create $swire $master $x $y NONE]
            if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list $x0 $y0 $x1 $y1]} {
                error "clock_hold: the copy of $via on $name at $x $y does not match its wire"
            }
        }
        set wire [$net getWire]
        dict set held $name [list $shapes [net_guides $net] $wire]
        $wire detach
        $net clearGuides
        $net setSpecial
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
            $iterm setSpecial
        }
    }
    return $held
}

# Makes the held nets regular again, with their own wires and guides and
# without their special wires. Returns {rewired changed}: the held nets
# that came back from the route with a wire of the router's, which is
# dropped, and those whose wire is not the one that was held.
proc release_clock_nets {block held} {
    set rewired {}
    set changed {}
    dict for {name record} $held {
        lassign $record shapes guides wire
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        if {[$net getWire] ne "NULL"} {
            lappend rewired $name
            odb::dbWire_destroy [$net getWire]
        }
        $wire attach $net
        $net clearSpecial
        foreach iterm [$net getITerms] {
            $iterm clearSpecial
        }
        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1 congested jumper connected
            set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $copy setIsJumper $jumper
            $copy setIsConnectedToTerm $connected
        }
        if {[$net getWire] eq "NULL" || [wire_shapes $net] ne $shapes} {
            lappend changed $name
        }
    }
    return [list $rewired $changed]
}
