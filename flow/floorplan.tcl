# ============================================================================
# floorplan.tcl : floorplan stage, rows and taps
# ============================================================================

source flow/open.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs $block_lefs] {
    read_lef $lef
}
read_verilog $out/1_synth.v
link_design $top_module

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# ============================================================================
# Outline, macros and reserved layers
# ============================================================================

source flow/${design}_floorplan.tcl

# ============================================================================
# Pins
# ============================================================================

# Each pin goes to the span of the first group that names it, on M5 along
# the north and south edges and on M4 along the east and west edges.
set die [$block getDieArea]
set assigned {}
foreach {patterns placement} $pin_groups {
    lassign $placement edge from to
    set length [expr {($edge in {top bottom} ? [$die dx] : [$die dy]) / double($dbu)}]
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[dict exists $assigned $name]} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                dict set assigned $name 1
                break
            }
        }
    }
    set_io_pin_constraint -pin_names $names \
        -region $edge:[format "%.2f-%.2f" [expr {$from * $length}] [expr {$to * $length}]]
}

place_pins -hor_layers $short_edge_layer -ver_layers $long_edge_layer -corner_avoidance 2 -min_distance 2 \
    -min_distance_in_tracks

# ============================================================================
# Taps
# ============================================================================

# Rows are cut around every macro by its halo, which keeps cells out of the
# macro's pin channel.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

write_db $out/2_1_floorplan.odb
