# ============================================================================
# clock_hold_moved.tcl : clock nets rerouted across a held repair route
# ============================================================================

# Reads the routed database CASE_SOURCE of the level CASE_DESIGN and holds
# its clock nets above the leaves as the ECO stage does before a repair
# route, all but CASE_NET, which stands for a net that the repair changed.
# A stand-in for the router then gives CASE_NET and the first held net
# each a new 20 um wire on the layer below the pair. After the release,
# the held net must have its own wire back, reported as rewired, and the
# stage's check must name CASE_NET alone as a clock net with more wire off
# its pair than before. Exits 1 otherwise.

source flow/clock_hold.tcl

set allowed [dict get {elm_slice {M5 M6} birzai_elm {M6 M7}} $::env(CASE_DESIGN)]
set name    $::env(CASE_NET)
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set below [[$tech findRoutingLayer [expr {[[$tech findLayer [lindex $allowed 0]] getRoutingLevel] - 1}]] getName]

proc stand_in_route {net} {
    global tech dbu below
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer $below] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 20 * $dbu}] $y
    $encoder end
}

set outside_before [trunk_outside $block $clock_ports $allowed]
set held [hold_clock_nets $block $clock_ports [dict create $name 1]]
if {[dict exists $held $name] || ![dict size $held]} {
    puts "clock_hold case: FAIL, $name held or nothing held"
    exit 1
}
set other [lindex [dict keys $held] 0]
set other_shapes [lindex [dict get $held $other] 0]
stand_in_route [$block findNet $name]
stand_in_route [$block findNet $other]

# The stage's checks
lassign [release_clock_nets $block $held] rewired changed
set moved {}
dict for {net_name outside} [trunk_outside $block $clock_ports $allowed] {
    if {$outside > [dict get $outside_before $net_name]} {
        lappend moved $net_name
    }
}
puts "clock_hold case: held nets rewired: $rewired; changed: $changed"
puts "clock_hold case: nets moved off [join $allowed -]: $moved"
if {$rewired ne [list $other] || [llength $changed] || $moved ne [list $name]
    || [wire_shapes [$block findNet $other]] ne $other_shapes} {
    puts "clock_hold case: FAIL, the held net did not keep its wire or the check did not name $name alone"
    exit 1
}
puts "clock_hold case: $other kept its wire and the check names $name alone, as the stage would reject the route"
