# ============================================================================
# birzai_elm_floorplan.tcl : top outline, slice rows and edge pins
# ============================================================================

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices $inst
    }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
if {[llength $slices] != 8} {
    error "floorplan: expected eight slices, found [llength $slices]"
}
set slice_width  [expr {[[[lindex $slices 0] getMaster] getWidth] / double($dbu)}]
set slice_height [expr {[[[lindex $slices 0] getMaster] getHeight] / double($dbu)}]

# ============================================================================
# Outline
# ============================================================================

lassign $die_size die_width die_height
set spine [expr {$die_height - 2 * $die_margin - 2 * $slice_height}]
if {2 * $die_margin + 4 * $slice_width + 3 * $slice_channel > $die_width + 0.01} {
    error "floorplan: four slices and three channels do not fit in $die_width um"
}

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "outline: die %.2f x %.2f um, slices %.2f x %.2f um, spine %.2f um" \
    $die_width $die_height $slice_width $slice_height $spine]

# ============================================================================
# Slice rows
# ============================================================================

# The ring runs through the south row west to east and back through the
# north row east to west, so slices 0 to 3 go south and 4 to 7 north, both
# in order from the west. The north row is turned R180, so every slice faces
# the spine with its lookup pins and takes the ring in on the same pin.
for {set index 0} {$index < 8} {incr index} {
    set slice [lindex $slices $index]
    set column [expr {$index % 4}]
    set x [expr {$die_margin + $column * ($slice_width + $slice_channel)}]
    if {$index < 4} {
        place_macro -macro_name [$slice getName] -location [list $x $die_margin] -orientation R0
    } else {
        place_macro -macro_name [$slice getName] \
            -location [list $x [expr {$die_height - $die_margin - $slice_height}]] -orientation R180
    }
}

# ============================================================================
# Lane and completion pins
# ============================================================================

# Spine between the slice rows
set die        [$block getDieArea]
set spine_low  [$die yMin]
set spine_high [$die yMax]
foreach slice $slices {
    set box [$slice getBBox]
    if {[$box yMin] < [$die yCenter]} {
        set spine_low  [expr {max($spine_low, [$box yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
}

# Free tracks across the spine. M6 tracks beside a strap pair of the core
# grid are skipped, because a pin wire there would run into the strap where
# it begins at the core edge.
proc spine_tracks {layer_name} {
    global block dbu spine_low spine_high
    global m6_strap_pitch m6_strap_offset m6_strap_width m6_strap_spacing
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    lassign [$grid getGridPatternY 0] origin count step
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

    set bands {}
    if {$layer_name eq "M6"} {
        set width   [expr {round($m6_strap_width * $dbu)}]
        set pair    [expr {2 * $width + round($m6_strap_spacing * $dbu)}]
        set keepout [expr {[$layer getSpacing $width] + [$layer getWidth] / 2}]
        set pitch   [expr {round($m6_strap_pitch * $dbu)}]
        set first   [expr {[[$block getCoreArea] yMin] + round($m6_strap_offset * $dbu) - $width / 2}]
        for {set low $first} {$low < $spine_high} {incr low $pitch} {
            lappend bands [expr {$low - $keepout}] [expr {$low + $pair + $keepout}]
        }
    }

    set tracks {}
    for {set index 0} {$index < $count} {incr index} {
        set y [expr {$origin + $index * $step}]
        if {$y < $spine_low + $clearance || $y > $spine_high - $clearance} continue
        set free 1
        foreach {low high} $bands {
            if {$y > $low && $y < $high} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend tracks $y
        }
    }
    return $tracks
}

# Minimum width, length from the minimum area
proc pin_shape {layer_name} {
    global dbu
    set layer  [[ord::get_db_tech] findLayer $layer_name]
    set width  [$layer getWidth]
    set length [expr {int(ceil([$layer getArea] * $dbu * $dbu / $width))}]
    incr length [expr {$length % 2}]
    return [list $width $length]
}

# Lane of every pin. The narrowest bus of a group, its valid bits, has one
# bit a lane and so gives the lane count.
foreach {patterns placement} $lane_pin_groups {
    lassign $placement edge layers

    set buses {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {![string match $pattern $name]} continue
            if {![regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
                set bus $name
                set bit 0
            }
            dict lappend buses $bus [list $bit $name]
            break
        }
    }
    set lanes [tcl::mathfunc::min {*}[lmap {bus members} $buses {llength $members}]]

    set order {}
    dict for {bus members} $buses {
        set per_lane [expr {[llength $members] / $lanes}]
        foreach member $members {
            lassign $member bit name
            lappend order [list [expr {$bit / $per_lane}] $bus $bit $name]
        }
    }
    set order [lsort -index 2 -integer $order]
    set order [lsort -index 1 $order]
    set order [lsort -index 0 -integer $order]

    # Layers alternate within a lane, and each lane starts on the layer
    # after the previous lane's first, so each layer takes half the group.
    set on_layer {}
    set position 0
    set last_lane -1
    foreach item $order {
        set lane [lindex $item 0]
        if {$lane != $last_lane} {
            set position $lane
            set last_lane $lane
        }
        dict lappend on_layer [lindex $layers [expr {$position % [llength $layers]}]] [lindex $item 3]
        incr position
    }

    # Lane order from the south end, evenly over the free tracks
    foreach layer_name $layers {
        set names  [dict get $on_layer $layer_name]
        set tracks [spine_tracks $layer_name]
        if {[llength $tracks] < [llength $names]} {
            error "floorplan: [llength $names] pins of $patterns, [llength $tracks] free $layer_name tracks"
        }
        lassign [pin_shape $layer_name] width length
        set x [expr {$edge eq "left" ? $length / 2 : [$die xMax] - $length / 2}]
        set last [expr {[llength $names] - 1}]
        for {set index 0} {$index <= $last} {incr index} {
            set pick [expr {$last ? round($index * ([llength $tracks] - 1) / double($last)) : 0}]
            place_pin -pin_name [lindex $names $index] -layer $layer_name \
                -location [list [expr {$x / double($dbu)}] [expr {[lindex $tracks $pick] / double($dbu)}]] \
                -pin_size [list [expr {$length / double($dbu)}] [expr {$width / double($dbu)}]]
        }
        puts [format "pins: %d of %s on %s from %.2f to %.2f um, %d lanes" [llength $names] $patterns \
            $layer_name [expr {[lindex $tracks 0] / double($dbu)}] [expr {[lindex $tracks end] / double($dbu)}] $lanes]
    }
}

# ============================================================================
# Clock and reset pins
# ============================================================================

# Placed here rather than by the pin placer, which put a reset between the
# two clock pins.
set layer [[ord::get_db_tech] findLayer $clock_pin_layer]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
set middle [expr {$origin + round(([$die xCenter] - $origin) / double($step)) * $step}]
set first  [expr {$middle - [lsearch $centre_pins core_clk] * $centre_pin_tracks * $step}]
lassign [pin_shape $clock_pin_layer] width length
foreach port $centre_pins {
    place_pin -pin_name $port -layer $clock_pin_layer \
        -location [list [expr {$first / double($dbu)}] [expr {$length / 2.0 / $dbu}]] \
        -pin_size [list [expr {$width / double($dbu)}] [expr {$length / double($dbu)}]]
    puts [format "pins: %s on %s at %.3f um" $port $clock_pin_layer [expr {$first / double($dbu)}]]
    incr first [expr {$centre_pin_tracks * $step}]
}
