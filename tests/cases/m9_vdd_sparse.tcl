# ============================================================================
# m9_vdd_sparse.tcl : every second VDD strap on M9 removed
# ============================================================================

# Reads CASE_SOURCE, removes every second full-height VDD strap on M9, and
# writes CASE_OUT. The VDD straps are then 15.744 um apart, more than a pad
# can span, so supply_sources.tcl must fail on bumps that feed no strap.
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set net   [$block findNet VDD]
set die   [$block getDieArea]

# Full-height straps, west to east
set straps {}
foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
        if {[$shape getDY] < [$die dy] / 2} continue
        lappend straps [list [$shape xMin] $shape]
    }
}

set count   0
set removed 0
foreach entry [lsort -integer -index 0 $straps] {
    if {[incr count] % 2} continue
    odb::dbSBox_destroy [lindex $entry 1]
    incr removed
}

puts "removed $removed of [llength $straps] VDD straps on M9"
write_db $::env(CASE_OUT)
