# ============================================================================
# clock_layers_stray.tcl : clock trunk with an M3 segment
# ============================================================================

# Reads CASE_SOURCE, puts a buffer behind the core_clk port, gives every
# clock net a short M5 wire and the new trunk net an M3 segment as well, and
# writes CASE_OUT. clock_layers.tcl must fail on the trunk net alone.

source scripts/clock_nets.tcl
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Buffer at the port
set port      [$block findBTerm core_clk]
set old_net   [$port getNet]
set trunk_net [odb::dbNet_create $block case_clock_trunk]
$port disconnect
$port connect $trunk_net
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] case_clock_buffer]
[$buffer findITerm A] connect $trunk_net
[$buffer findITerm Y] connect $old_net
$buffer setLocation 2000 2000
$buffer setPlacementStatus PLACED

# Wires
proc add_wire {net layer x y length} {
    global tech
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + $length}] $y
    $encoder end
}

foreach name [dict keys [trace_clock_nets $block $clock_ports]] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        add_wire $net M5 2000 2000 400
    }
}
# Stray segment of 20 um in the middle of the die, far from any pin of the net
set die    [$block getDieArea]
set dbu    [$block getDbUnitsPerMicron]
set encoder [odb::dbWireEncoder]
$encoder begin [$trunk_net getWire]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint [$die xCenter] [$die yCenter]
$encoder addPoint [expr {[$die xCenter] + 20 * $dbu}] [$die yCenter]
$encoder end

write_db $::env(CASE_OUT)
