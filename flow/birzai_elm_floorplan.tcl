# ============================================================================
# birzai_elm_floorplan.tcl : top outline and slice rows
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
