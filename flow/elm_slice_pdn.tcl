# ============================================================================
# elm_slice_pdn.tcl : slice rails, straps and RAM supply
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# M6 straps come in VDD and VSS pairs centred in the outer thirds of each
# band period, clear of the M6 reservation in the middle third.
set core_ly      [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set band_period  [expr {[[$block getDieArea] dy] / $m6_bands / double($dbu)}]
set strap_width  0.288
set strap_gap    0.096
set pair_height  [expr {2 * $strap_width + $strap_gap}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
foreach centre {0.1667 0.8333} {
    set offset [expr {$centre * $band_period - $pair_height / 2 - $core_ly}]
    add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_gap \
        -pitch [format %.3f $band_period] -offset [format %.3f $offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# RAM grid
# ============================================================================

# The RAMs' supply stripes run on M4 across the macro. The core's M5 straps
# left the low record RAM 0.55% down at its far pins, so the RAMs get M5
# straps of their own at half the core pitch, tied to the M6 straps above.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $ram_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$m5_strap_pitch / 2}] \
    -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen
