# ============================================================================
# elm_slice_floorplan.tcl : slice outline, RAM row and M6 bands
# ============================================================================

# ============================================================================
# Outline
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

lassign $die_size die_width die_height
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

# ============================================================================
# RAM row
# ============================================================================

# Drawn in the R0 view, where the spine lies north of the slice.
set core     [$block getCoreArea]
set core_lx  [expr {[$core xMin] / double($dbu)}]
set core_ly  [expr {[$core yMin] / double($dbu)}]
set core_ux  [expr {[$core xMax] / double($dbu)}]
set core_uy  [expr {[$core yMax] / double($dbu)}]

# The three RAMs stand upright along the south edge, away from the spine,
# each one halo in from the core edge. The node RAM has its pin edge to the
# west, facing the compare channel where the leaf-parent compare and the
# record check sit. The record RAMs close the row at both ends with their
# pin edges facing inward, so the west one is mirrored.
proc find_insts {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set node_rams   [find_insts $block fakeram7_64x256]
set record_rams [find_insts $block fakeram_256x64]
if {[llength $node_rams] != 1 || [llength $record_rams] != 2} {
    error "floorplan: expected one node RAM and two record RAMs"
}
set node_ram [lindex $node_rams 0]
lassign $record_rams record_west record_east

set record_width [expr {[[$record_west getMaster] getWidth] / double($dbu)}]
set row_y        [expr {$core_ly + $macro_halo}]
set node_x       [expr {$core_lx + $macro_halo + $record_width + 2 * $macro_halo + $compare_channel}]
set east_x       [expr {$core_ux - $macro_halo - $record_width}]

place_macro -macro_name [$record_west getName] -location [list [expr {$core_lx + $macro_halo}] $row_y] \
    -orientation MY
place_macro -macro_name [$node_ram getName] -location [list $node_x $row_y] -orientation R0
place_macro -macro_name [$record_east getName] -location [list $east_x $row_y] -orientation R0

# ============================================================================
# M6 reservation
# ============================================================================

# The middle third of every band period is a routing blockage on M6, so one
# third of the M6 tracks stays free for the top. The supply straps take the
# outer thirds (see the power grid).
set m6_layer     [[ord::get_db_tech] findLayer M6]
set die_height   [[$block getDieArea] dy]
set band_period  [expr {$die_height / $m6_bands}]
set band_height  [expr {round($band_period * $m6_reserved)}]
for {set band 0} {$band < $m6_bands} {incr band} {
    set band_ly [expr {$band * $band_period + ($band_period - $band_height) / 2}]
    odb::dbObstruction_create $block $m6_layer 0 $band_ly [[$block getDieArea] dx] \
        [expr {$band_ly + $band_height}]
}
