# ============================================================================
# birzai_elm_pdn.tcl : top rails, straps, upper mesh and slice supply
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Slice pitch
# ============================================================================

# M7 and M9 repeat with the slices, so every slice sees the same straps and
# a VSS and VDD pair straddles the midline of each slice. The analysis
# behind sign-off draws each slice strap's current at the strap's midpoint,
# and the M7 pair on the midline takes it within 0.6 um of a via.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]

set row_y   {}
set centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set box [$inst getBBox]
    if {![llength $row_y] || [$box yMin] < $row_y} {
        set row_y   [$box yMin]
        set centres {}
    }
    if {[$box yMin] == $row_y} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
set centres     [lsort -real $centres]
set midline     [lindex $centres 0]
set slice_pitch [expr {[lindex $centres 1] - $midline}]
set m7_pitch    [format %.3f [expr {$slice_pitch / 12}]]
set m9_pitch    [format %.3f [expr {$slice_pitch / 16}]]

# pdngen puts the centre line of the first strap, a VSS one, at the offset
# from the core edge, and its VDD partner one width and spacing further.
proc midline_offset {pitch width spacing} {
    global midline core_lx
    return [format %.3f [expr {fmod($midline - ($width + $spacing) / 2 - $core_lx, $pitch)}]]
}

# ============================================================================
# Core grid
# ============================================================================

# The spine cells take M1 and M2 rails and M5 and M6 straps. M7 runs across
# the whole die and reaches down to the slices' M6 straps, and the M8 and M9
# mesh above carries the supply from the bumps. M8 repeats every 6.0 um, so
# the current that the M7 pair on a slice midline collects runs at most
# 3.0 um on M7. The cut pitches keep the M6 to M7 and M8 to M9 via arrays
# within the deck's via spacing.
#
# M8 and M9 straps are 2.0 um wide, the deck's largest width, and spread
# evenly. With M9 pairs every 7.872 um, each 16 um bump pad covers one or
# two M9 straps and two or three M8 straps of its net, wherever it lies.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch \
    -offset [midline_offset $m7_pitch 0.544 0.544]
set m9_spacing  [format %.3f [expr {$m9_pitch / 2 - 2.0}]]
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0         -pitch 6.0       -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing $m9_spacing -pitch $m9_pitch \
    -offset [midline_offset $m9_pitch 2.0 $m9_spacing]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Slices
# ============================================================================

# The core grid's M5 and M6 stop at each slice's grid halo. The slice's M6
# strap pins are joined from the M7 straps that cross them. The grid halo is
# two rail pitches inside the halo that cuts the rows. With both equal, the
# M5 straps ended 0.06 um past the last rail beside a slice, which then got
# no via and was fed along its rail alone.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
    -halo [lrepeat 4 [expr {$macro_halo - 2 * $rail_pitch}]]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
