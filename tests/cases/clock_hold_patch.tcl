# ============================================================================
# clock_hold_patch.tcl : a held clock net whose wire carries patches
# ============================================================================

# Builds a block on the kit's technology with the clock port net core_clk
# routed as the detailed router writes a wire: M3 segments, a via to M4, a
# branch, and a patch (a RECT entry) after the first point, after a segment,
# after the via, at the start of the branch and at its end. The ECO stage
# holds the net as it does a clock trunk before a repair route. The special
# wire that the router is then given must hold each patch on its layer, and
# the net must come back with its own wire unchanged. Exits 1 otherwise.

source flow/clock_hold.tcl

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set tech  [ord::get_db_tech]
set chip  [odb::dbChip_create [ord::get_db] $tech]
set block [odb::dbBlock_create $chip birzai_elm]
foreach port $clock_ports {
    odb::dbBTerm_create [odb::dbNet_create $block $port] $port
}
set net [$block findNet core_clk]

# Wire and the patches it must yield, each as {layer x0 y0 x1 y1}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint 1000 1000
$encoder addRect -9 -30 9 30
set junction [$encoder addPoint 1000 5000]
$encoder addRect -50 -100 50 100
$encoder addTechVia [$tech findVia VIA34]
$encoder addRect -40 -9 60 9
$encoder addPoint 3000 5000
$encoder newPath $junction
$encoder addRect -9 -70 9 10
$encoder addPoint 1000 8000
$encoder addRect -9 -20 9 40
$encoder end
set patches {
    {M3 991 970 1009 1030}
    {M3 950 4900 1050 5100}
    {M4 960 4991 1060 5009}
    {M3 991 4930 1009 5010}
    {M3 991 7980 1009 8040}
}

set failed 0
set shapes [wire_shapes $net]
foreach patch $patches {
    if {$patch ni $shapes} {
        puts "clock_hold patch case: the wire listing lacks the patch $patch"
        set failed 1
    }
}

set held [hold_clock_nets $block $clock_ports {}]
if {[dict keys $held] ne {core_clk}} {
    puts "clock_hold patch case: FAIL, held [dict keys $held] where core_clk alone was expected"
    exit 1
}
set boxes {}
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia]} {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach patch $patches {
    if {$patch ni $boxes} {
        puts "clock_hold patch case: the router is not given the patch $patch of the held net"
        set failed 1
    }
}

lassign [release_clock_nets $block $held] rewired changed
if {[llength $rewired] || [llength $changed] || [wire_shapes $net] ne $shapes} {
    puts "clock_hold patch case: the held net came back with another wire (rewired $rewired, changed $changed)"
    set failed 1
}
if {$failed} {
    puts "clock_hold patch case: FAIL"
    exit 1
}
puts "clock_hold patch case: pass, the held net's special wire holds its [llength $patches] patches and the net came back with its own wire"
