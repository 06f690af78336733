# ============================================================================
# clock_tree_weak.tcl : clock tree with every buffer at the smallest drive
# ============================================================================

# Reads CASE_SOURCE, a database with a built tree, turns every buffer of the
# core_clk tree into BUFx2, and writes CASE_OUT and its netlist CASE_NETLIST.
# clock_slew.tcl and clock_tree.tcl must fail on it.
source scripts/clock_nets.tcl
read_db $::env(CASE_SOURCE)
set block  [ord::get_db_block]
set weak   [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set swapped 0
foreach name [dict keys [trace_clock_nets $block core_clk]] {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            $inst swapMaster $weak
            incr swapped
        }
    }
}
puts "$swapped clock buffers are now BUFx2_ASAP7_75t_L"
write_db $::env(CASE_OUT)
write_verilog $::env(CASE_NETLIST)
