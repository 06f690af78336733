# ============================================================================
# slice_joints_cut.tcl : one slice supply strap without M6-M7 joints
# ============================================================================

# Reads CASE_SOURCE, removes every M6 to M7 via on the northmost VDD pin
# strap of u_slice5, and writes CASE_OUT. spread_ir.tcl must fail on VDD.
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set slice [$block findInst u_slice5]
set net   [$block findNet VDD]

# Northmost VDD pin strap
set strap {}
foreach pair [[$slice findITerm VDD] getGeometries] {
    set shape [lindex $pair 1]
    if {![llength $strap] || [$shape yMin] > [lindex $strap 1]} {
        set strap [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
}
lassign $strap left low right high

# Joints on that strap
set removed 0
foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
            set via [$shape getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
        lassign [$shape getViaXY] x y
        if {$x < $left || $x > $right || $y < $low || $y > $high} continue
        odb::dbSBox_destroy $shape
        incr removed
    }
}
puts "removed $removed joints on the VDD strap at y [expr {($low + $high) / 2000.0}] um of u_slice5"
write_db $::env(CASE_OUT)
