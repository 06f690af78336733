# ============================================================================
# clock_hold_moved.tcl : a held clock net rerouted off its layer pair
# ============================================================================

# Reads the routed database CASE_SOURCE of the level CASE_DESIGN, holds its
# clock nets above the leaves as the ECO stage does before a repair route,
# then stands in for a router that moves one of them: the held net named
# CASE_NET loses its wire and gets a 20 um segment on the layer below its
# pair instead. The checks that follow the stage's route must name that
# net twice: as a held net whose wire changed, and as a clock net with more
# wire off its pair than before. Exits 1 if either misses it.

source flow/clock_hold.tcl

set allowed [dict get {elm_slice {M5 M6} birzai_elm {M6 M7}} $::env(CASE_DESIGN)]
set name    $::env(CASE_NET)
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set outside_before [trunk_outside $block $clock_ports $allowed]
set held [hold_clock_nets $block $clock_ports {}]
if {![dict exists $held $name]} {
    puts "clock_hold case: FAIL, $name is not held"
    exit 1
}

# The stand-in reroute, from the net's first pin
set net [$block findNet $name]
odb::dbWire_destroy [$net getWire]
set below [[$tech findRoutingLayer [expr {[[$tech findLayer [lindex $allowed 0]] getRoutingLevel] - 1}]] getName]
lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer $below] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * $dbu}] $y
$encoder end

# The stage's two checks
set changed [release_clock_nets $block $held]
set moved {}
dict for {net_name outside} [trunk_outside $block $clock_ports $allowed] {
    if {$outside > [dict get $outside_before $net_name]} {
        lappend moved $net_name
    }
}
puts "clock_hold case: held nets changed: $changed"
puts "clock_hold case: nets moved off [join $allowed -]: $moved"
if {$changed ne [list $name] || $moved ne [list $name]} {
    puts "clock_hold case: FAIL, the checks did not name $name alone"
    exit 1
}
puts "clock_hold case: both checks name $name alone, as the stage would reject the route"
