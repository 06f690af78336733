# ============================================================================
# slvt_swap.tcl : database with every logic cell swapped to SLVT
# ============================================================================

# Reads CASE_SOURCE and writes CASE_OUT, on which slvt_share.tcl must fail.
read_db $::env(CASE_SOURCE)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} continue
    set master [$db findMaster ${base}_ASAP7_75t_SL]
    if {$master ne "NULL"} {
        $inst swapMaster $master
        incr swapped
    }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(CASE_OUT)
