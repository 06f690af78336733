# ============================================================================
# eco_repair.tcl : repair and reroute on the routed database, by mode
# ============================================================================

# ECO_MODE names the mode of the pass. The func pass reads the routed
# database afresh, with its router patches, and times it on the parasitics
# that the ECO stage extracted from it, at both corners. The shift passes
# follow it on the database that the func pass kept, one corner a session
# (ECO_CORNER), and repair hold alone, since the shift SDC times both
# clock ports as one clock and so checks paths between the two trees that
# func mode does not: on the top, shift hold read +6.6 ps at global route,
# and sign-off found three ring input registers missing it by up to
# 13.0 ps once routed (record birzai_elm_ring_2). A session with both
# corners loaded counts the port budgets from another reference register
# than sign-off, which reads one corner at a time: a shift pass with both
# corners read +2.2 ps where sign-off then read -4.6 ps at SS on a ring
# input register (record birzai_elm_ring_3). Each pass leaves
# 5_3_eco.spef as the extraction of the database it keeps.
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
if {$eco_mode eq "shift"} {
    set ::flow_corner  $::env(ECO_CORNER)
    set ::flow_corners [list $::flow_corner]
} else {
    set ::flow_corners {slow fast}
}
set ::clock_tree_built 1
source flow/open.tcl
set_thread_count 8
source flow/timing.tcl
source flow/clock_hold.tcl

switch -- $eco_mode {
    func {
        set eco_input $out/5_2_route.odb
        set eco_spef  $out/5_3_eco_routed.spef
        set eco_sdc   $sdc_func
        set log_file  build/$design/logs/5_3_eco_repair.log
        file copy -force $eco_spef $out/5_3_eco.spef
    }
    shift {
        set eco_input $out/5_3_eco.odb
        set eco_spef  $out/5_3_eco.spef
        set eco_sdc   $sdc_shift
        set log_file  build/$design/logs/5_3_eco_shift_$::flow_corner.log
    }
    default {
        error "eco: unknown ECO_MODE $eco_mode"
    }
}
read_db $eco_input
set block [ord::get_db_block]
set clock_outside [trunk_outside $block $clock_ports $clock_layers]

read_constraints $eco_sdc
estimate_wires
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach corner $::flow_corners {
    read_spef -corner $corner $eco_spef
}
read_constraints $eco_sdc

lassign [corner_slacks] setup_slack hold_slack
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set electrical [regexp -all {VIOLATED} [utl::teeStringEnd]]
if {$eco_mode eq "shift"} {
    puts [format "eco: shift at %s, setup %.1f ps, hold %.1f ps" $::flow_corner $setup_slack $hold_slack]
    if {$hold_slack >= 3} {
        puts "eco: shift hold met with 3 ps, database kept"
        exit
    }
} elseif {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
    puts "eco: nothing to repair, routed database kept"
    exit
}

# ============================================================================
# Flavour swap
# ============================================================================

# The driver of a pin over its slew or capacitance limit takes the SLVT
# flavour of its cell, which has the same footprint and pins, so the wires
# stand as routed. The swapped database replaces the routed one if it is
# no worse, and the repair below starts from it.
proc limit_pins {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    return [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} [utl::teeStringEnd]]
}
set swapped 0
foreach {line name} [expr {$eco_mode eq "func" ? [limit_pins] : {}}] {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} faster]} continue
        if {[[ord::get_db] findMaster $faster] eq "NULL"} continue
        replace_cell [get_full_name $cell] $faster
        incr swapped
    }
}
if {$swapped} {
    lassign [corner_slacks] swap_setup swap_hold
    set swap_electrical [llength [limit_pins]]
    set swap_electrical [expr {$swap_electrical / 2}]
    puts [format "eco: %d drivers swapped to SLVT, setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" \
        $swapped $swap_setup $swap_hold $swap_electrical]
    if {$swap_electrical < $electrical && $swap_setup >= min($setup_slack, 0.0) - 1.0
        && $swap_hold >= min($hold_slack, 0.0) - 1.0} {
        write_db $out/5_3_eco.odb
        puts "eco: swapped database kept"
        lassign [list $swap_setup $swap_hold $swap_electrical] setup_slack hold_slack electrical
        if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
            exit
        }
    }
}

# ============================================================================
# Setup by flavour
# ============================================================================

# A setup miss is repaired first by flavour swaps alone, which keep every
# cell's footprint and pins, so the routed wires stand. On the top a 2.0 ps
# miss at an input port's register was closed by one swap and a pin swap,
# whose detailed route stopped on a pin without an access point and then
# stood at 283 markers (record birzai_elm_route_6). The step is taken at
# the level with hardened blocks only, because the slice's routed
# database, which it would change, is signed off as it stands.
if {$eco_mode eq "func" && $block_views ne "" && $setup_slack < 0} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    # The resizer's own flavour move stopped the session here (signal 11 in
    # the global router's callback), so the cells of the worst path are
    # swapped from its report, a path at a time.
    for {set round 0} {$round < 10} {incr round} {
        if {[lindex [corner_slacks] 0] >= 2.0} break
        sta::redirect_string_begin
        report_checks -path_delay max -format full -digits 1
        set report [sta::redirect_string_end]
        set swapped_path 0
        foreach {line name master} [regexp -all -inline -line {^.*\s(\S+)/\S+ \((\w+_ASAP7_75t_[LR])\)$} $report] {
            regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} faster
            if {[[ord::get_db] findMaster $faster] eq "NULL"} continue
            if {[catch {replace_cell [string map {[ \\[ ] \\]} $name] $faster}]} continue
            incr swapped_path
        }
        if {!$swapped_path} break
    }
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {![dict exists $masters $name]} {
            error "eco: flavour repair added $name"
        }
        set from [[ord::get_db] findMaster [dict get $masters $name]]
        if {$from eq $master} continue
        if {[$from getWidth] != [$master getWidth] || [$from getHeight] != [$master getHeight]} {
            error "eco: flavour repair changed the footprint of $name"
        }
        incr changed
    }
    if {[dict size $masters] != [llength [$block getInsts]]} {
        error "eco: flavour repair removed cells"
    }
    lassign [corner_slacks] swap_setup swap_hold
    set swap_electrical [expr {[llength [limit_pins]] / 2}]
    puts [format "eco: %d cells swapped for setup, setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" \
        $changed $swap_setup $swap_hold $swap_electrical]
    if {$changed && $swap_setup > $setup_slack && $swap_hold >= min($hold_slack, 0.0)
        && $swap_electrical <= $electrical} {
        write_db $out/5_3_eco.odb
        puts "eco: swapped database kept"
        lassign [list $swap_setup $swap_hold $swap_electrical] setup_slack hold_slack electrical
        if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
            exit
        }
    }
}

# ============================================================================
# Repair
# ============================================================================

# Cells are recorded with their master and place, so the nets of every new,
# resized or moved cell can be rerouted afterwards.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The incremental router stopped the top's global route stage (GRT-0228),
# so a failure here keeps the routed database rather than stopping the flow.
proc abandon {message} {
    puts "eco: repair abandoned ($message), database before it kept"
    exit
}
if {[catch {global_route -start_incremental} message]} {
    abandon $message
}

# The resizer leaves clock nets alone, so a register clock pin over its
# slew limit is repaired here. Its leaf's loads part in two by their
# distance from the driver, and the far part moves to a copy of the driver
# at its centre, on the driver's own input net. On the slice a row gate's
# leaf kept one key register 47 um from its driver and read 103 ps there.
set split_nets {}
foreach {line name} [expr {$eco_mode eq "func" ? [limit_pins] : {}}] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "" || $iterm eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [dict exists $split_nets [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set driver [$driver getInst]
    lassign [$driver getLocation] driver_x driver_y
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [$load getAvgXY] found x y
        lappend loads [list $load $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    set distances [lmap load $loads {lindex $load 3}]
    set near [tcl::mathfunc::min {*}$distances]
    set far  [tcl::mathfunc::max {*}$distances]
    for {set round 0} {$round < 8} {incr round} {
        set near_part {}
        set far_part  {}
        foreach distance $distances {
            if {$distance - $near <= $far - $distance} {
                lappend near_part $distance
            } else {
                lappend far_part $distance
            }
        }
        if {![llength $near_part] || ![llength $far_part]} break
        set near [expr {[tcl::mathop::+ {*}$near_part] / double([llength $near_part])}]
        set far  [expr {[tcl::mathop::+ {*}$far_part] / double([llength $far_part])}]
    }
    set moved {}
    foreach load $loads {
        if {[lindex $load 3] - $near > $far - [lindex $load 3]} {
            lappend moved $load
        }
    }
    if {![llength $moved] || [llength $moved] == [llength $loads]} continue

    set index [dict size $split_nets]
    set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_eco_$index]
    set copy_net [odb::dbNet_create $block clknet_eco_$index]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm [[[$driver getFirstOutput] getMTerm] getName]] connect $copy_net
    foreach load $moved {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $copy_net
    }
    set copy_x [expr {int([tcl::mathop::+ {*}[lmap load $moved {lindex $load 1}]] / [llength $moved])}]
    set copy_y [expr {int([tcl::mathop::+ {*}[lmap load $moved {lindex $load 2}]] / [llength $moved])}]
    $copy setLocation $copy_x $copy_y
    $copy setPlacementStatus PLACED
    dict set split_nets [$net getName] $net
    puts [format "eco: %s split, %d of %d loads on clkbuf_eco_%d" [$net getName] [llength $moved] \
        [llength $loads] $index]
}

# The timing here is extracted, as at sign-off, so the repair aims only a
# few picoseconds above zero, and a side that is met is left alone. With
# the stage margins, the top's hold repair buffered 350 endpoints that met.
# A setup or hold repair starts only where that side is missed. Hold is
# repaired to a larger margin, because flat timing of the top read the
# completion port registers 2.9 ps worse than sign-off did, which itself
# read them 0.4 ps worse than this session (-6.9, -4.0 and -3.6 ps at FF,
# record birzai_elm_ring_2).
# The resizer can stop on a net whose global route it cannot rebuild
# (RSZ-0074 on the slice), which abandons the repair.
set eco_margin       3
set eco_hold_margin  8
set eco_shift_margin 12
if {[catch {
    if {$eco_mode eq "func"} {
        repair_electrical 0
    }
    if {$eco_mode eq "func" && $setup_slack < 0} {
        repair_timing -setup -setup_margin $eco_margin -max_utilization 85
    }
    if {$eco_mode eq "func" && $hold_slack < 0} {
        repair_hold $eco_hold_margin 85
    }
    # A shift pass repairs with the derates of its one corner, as sign-off
    # reads them; the RAM address nets stay as they are. Its margin is
    # larger, because the shift SDC counts the input budgets from the
    # register nearest the mean clock arrival, and a one-corner session
    # here chose alloc_data[361]_reg, 7.2 ps later at SS than sign-off's
    # drain_head[19]_reg (record birzai_elm_ring_3).
    if {$eco_mode eq "shift"} {
        set guarded [ram_input_nets $block $ram_masters]
        if {[llength $guarded]} {
            set_dont_touch [get_nets $guarded]
        }
        repair_timing -hold -hold_margin $eco_shift_margin -max_utilization 85
    }
} message]} {
    abandon $message
}

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The resizer removes the wires of each net whose pins it changes, so such
# a net is routed anew whether it is listed here or not. On the top the
# hold repair of the func pass buffered 23 port nets and left no wired net
# to list (record birzai_elm_ring_2), so a repair counts by its cells.
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
# Each touched net loses its wires, and its pins are connected again so
# that the incremental router sees the net as changed and writes it new
# guides. Without that, resized cells kept guides that missed their pins.
foreach net [dict values $split_nets] {
    if {[$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
    }
}
if {!$changed_cells && ![dict size $touched]} {
    abandon "nothing repaired"
}
foreach net [dict values $touched] {
    odb::dbWire_destroy [$net getWire]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}
puts "eco: [dict size $touched] nets rerouted"
puts "eco: $changed_cells cells new, resized or moved"

if {[catch {global_route -end_incremental -allow_congestion} message]} {
    abandon $message
}

# Every clock net above the leaves that the repair left alone keeps its
# wires through the route (clock_hold.tcl).
set held [hold_clock_nets $block $clock_ports $touched]
puts "eco: [dict size $held] clock nets above the leaves held"

# The router can still stop on nets that were not touched (pins not
# visited, a connectivity break, a pin without an access point). Those
# nets lose their wires too and the route is run again. Each stop names
# only the pins of the part of the die routed before it: on the slice the
# first attempt stopped at 30% on a scan pin (DRT-1231) and the second at
# 70% on a record RAM output, so up to four attempts are made, and the
# named nets add up. A third attempt on another copy of the slice started
# from 1,105 markers and stood near 980 after three passes, so the route is
# also cut at ten passes. The database before the repair stands if the
# route never ends clean.
set log_file build/$design/logs/5_3_eco_repair.log
for {set attempt 1} {1} {incr attempt} {
    set log_start [expr {[file exists $log_file] ? [file size $log_file] : 0}]
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $out/reports/5_3_eco_drc.rpt -droute_end_iter 10 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {[file exists $log_file]} {
        set channel [open $log_file]
        seek $channel $log_start
        append log [read $channel]
        close $channel
    }
    if {!$failed} {
        # The router can also end its iterations with markers left, which a
        # retry on a copy of the slice did (1,929 around the record RAM's
        # data pins). Such a route is not kept.
        set counts [regexp -all -inline {Number of violations = (\d+)} $log]
        set markers [expr {[llength $counts] ? [lindex $counts end] : -1}]
        if {$markers != 0} {
            abandon "detailed route ended with $markers markers"
        }
        break
    }

    set broken {}
    foreach {line name} [regexp -all -inline -line {^.*?(\S+) \d+ pin not visited.*$} $log] {
        dict set broken $name 1
    }
    foreach {line name} [regexp -all -inline -line {^.*checkConnectivity break, net (\S+).*$} $log] {
        dict set broken $name 1
    }
    foreach {line pin} [regexp -all -inline -line {^.*DRT-1231\] Pin (\S+) does not have access point.*$} $log] {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set broken [[$iterm getNet] getName] 1
        }
    }
    puts "eco: detailed route attempt $attempt stopped ($message), [dict size $broken] nets named"
    if {$attempt == 4 || ![dict size $broken]} {
        abandon "detailed route stopped $attempt times"
    }
    foreach name [dict keys $broken] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# The held nets become regular again. A held net whose wire changed, or a
# clock net above the leaves with more wire off its layer pair than before
# the repair, rejects the route.
lassign [release_clock_nets $block $held] rewired changed
if {[llength $rewired]} {
    puts "eco: [llength $rewired] held clock nets came back with a wire of the router's, dropped for their own"
}
if {[llength $changed]} {
    abandon "[llength $changed] held clock nets changed, first [lindex $changed 0]"
}
set moved {}
dict for {name outside} [trunk_outside $block $clock_ports $clock_layers] {
    set earlier [expr {[dict exists $clock_outside $name] ? [dict get $clock_outside $name] : 0}]
    if {$outside > $earlier} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    abandon "[llength $moved] clock nets moved off [join $clock_layers -], first [lindex $moved 0]"
}
puts "eco: [dict size $held] held clock nets unchanged, no clock net moved off [join $clock_layers -]"

# Extraction drops the router's patches, so the database is written first,
# under a name of its own until it is known to be better.
write_db $out/5_3_eco_repaired.odb

# ============================================================================
# Repaired timing
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_3_eco_repaired.spef
foreach corner $::flow_corners {
    read_spef -corner $corner $out/5_3_eco_repaired.spef
}
read_constraints $eco_sdc
if {$eco_mode eq "func"} {
    report_stage "repaired" $out/reports/5_3_repaired_timing.txt
} else {
    report_stage "repaired $eco_mode" $out/reports/5_3_repaired_${eco_mode}_$::flow_corner.txt
}
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set electrical [regexp -all {VIOLATED} [utl::teeStringEnd]]
lassign [corner_slacks] repaired_setup repaired_hold
puts [format "eco: repaired setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" \
    $repaired_setup $repaired_hold $electrical]

# The repaired database replaces the routed one only if neither setup nor
# hold got worse. On the top, hold buffers at the south update pins were
# legalized far from them and took setup from -22.6 to -387.5 ps.
if {$repaired_setup < min($setup_slack, 0.0) - 1.0 || $repaired_hold < min($hold_slack, 0.0) - 1.0} {
    puts "eco: repair rejected, database before it kept"
} else {
    file rename -force $out/5_3_eco_repaired.odb $out/5_3_eco.odb
    file rename -force $out/5_3_eco_repaired.spef $out/5_3_eco.spef
    puts "eco: repaired database kept"
}
