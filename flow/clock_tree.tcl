# ============================================================================
# clock_tree.tcl : clock tree, timing repair and legal placement
# ============================================================================

set ::flow_corners {slow fast}
source flow/open.tcl
source flow/timing.tcl
read_db $out/3_place.odb

set block [ord::get_db_block]

read_constraints $sdc_func
estimate_wires
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ============================================================================
# Macro clock pins off the tree
# ============================================================================

# The tree builder would give the RAMs and slices a macro tree of their
# own, with no regard to the registers, so their clock pins are taken off
# the net here and hung on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}

# A slice registers its inputs behind its own tree, whose insertion at the
# slow corner its timing view gives for each clock pin.
set block_insertion {}
if {$block_views ne ""} {
    set channel [open [format $block_views slow]]
    set text [read $channel]
    close $channel
    foreach section [lrange [split [string map {"pin(" \x01} $text] \x01] 1 end] {
        if {[regexp {^"?(\w+)"?\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} \
                $section match pin value]} {
            dict set block_insertion $pin $value
        }
    }
}

# ============================================================================
# Tree
# ============================================================================

# A level whose registers sit behind clock gates at several depths can ask
# for the levels to be balanced (clock_balance_levels).
set tree_options {}
if {[info exists clock_balance_levels] && $clock_balance_levels} {
    lappend tree_options -balance_levels
}
if {[info exists clock_leaf_buffer]} {
    lappend tree_options -sink_clustering_buffer $clock_leaf_buffer
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets -apply_ndr root_only {*}$tree_options

# ============================================================================
# Macro clock pins on the register tree
# ============================================================================

set ::clock_tree_built 1
read_constraints $sdc_func
estimate_wires
estimate_parasitics -placement

# Taps are the tree buffers that hang, through buffers only, on the net
# that the macro had. A tap behind a clock gate would stop the macro's
# clock with the gate.
proc root_net {inst} {
    while {[string match BUFx* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
    }
    return ""
}

set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst getFirstOutput]
    set arrival [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
    lappend taps [list $inst [root_net $inst] $arrival]
}

# The clock pins of a clock's registers. A slice is a register of both
# clocks, so only the pins that the clock reaches count.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
        if {$clock in [lmap found [get_property $pin clocks] {get_full_name $found}]} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# The registers' mean arrival by clock
set register_arrival {}
foreach clock {core_clk ring_clk} {
    set pins [clock_sinks $clock]
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    dict set register_arrival $clock [expr {[llength $pins] ? $total / [llength $pins] : 0.0}]
}

# Each pin gets a buffer of its own at the pin, so the macro's clock pin
# and its wire load no leaf of the register tree. The buffer takes the tap
# whose arrival, plus the wire and 20 ps for the buffer, comes nearest the
# registers' mean less the macro's own insertion. A RAM has none, so its
# buffer lands on a nearby leaf. Long tap wires are buffered by
# repair_clock_nets below, and a level can set their delay a micron
# (clock_wire_delay).
if {![info exists clock_wire_delay]} {
    set clock_wire_delay 0.1
}
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster [lindex $clock_buffers end]]

# A level can ask for long taps to be driven by the largest tree buffer at
# a fixed spacing (clock_tap_spacing, um), placed along the tap's path. The
# tree builder's repair would use small repeaters, which took up to 1 ps/um
# on the far slices' taps.
proc tap_wire {block net from to master index} {
    global clock_tap_spacing dbu
    if {![info exists clock_tap_spacing]} {
        return $net
    }
    lassign $from from_x from_y
    lassign $to to_x to_y
    set dx [expr {$to_x - $from_x}]
    set dy [expr {$to_y - $from_y}]
    set length [expr {abs($dx) + abs($dy)}]
    set count [expr {int(ceil($length / ($clock_tap_spacing * $dbu))) - 1}]
    for {set step 1} {$step <= $count} {incr step} {
        set along [expr {double($step) * $length / ($count + 1)}]
        if {$along <= abs($dx)} {
            set x [expr {$from_x + ($dx < 0 ? -$along : $along)}]
            set y $from_y
        } else {
            set x $to_x
            set y [expr {$from_y + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
        }
        set repeater [odb::dbInst_create $block $master clkbuf_tap_${index}_$step]
        set next [odb::dbNet_create $block clknet_tap_${index}_$step]
        $next setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $next
        $repeater setLocation [expr {int($x)}] [expr {int($y)}]
        $repeater setPlacementStatus PLACED
        set net $next
    }
    return $net
}

set index  0
foreach item $macro_clock_pins {
    lassign $item iterm root
    set pin_name [[$iterm getMTerm] getName]
    set insertion [expr {[dict exists $block_insertion $pin_name] ? [dict get $block_insertion $pin_name] : 0.0}]
    set target [expr {[dict get $register_arrival $root] - $insertion - 20.0}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set chosen ""
    foreach tap $taps {
        lassign $tap inst tap_root arrival
        if {$tap_root ne $root} continue
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set cost [expr {abs($arrival + $clock_wire_delay * $distance - $target) + 0.2 * $distance}]
        if {$chosen eq "" || $cost < $best} {
            set chosen $inst
            set best $cost
            set chosen_distance $distance
            set chosen_arrival $arrival
        }
    }
    if {$chosen eq ""} {
        error "clock tree: no tap of $root for [[$iterm getInst] getName]/$pin_name"
    }

    set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [tap_wire $block [[$chosen getFirstOutput] getNet] \
        [$chosen getLocation] [list $pin_x $pin_y] $master $index]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr index

    puts [format "clock tree: %s/%s from %s, %.1f um away, tap %.1f ps for %.1f ps" \
        [[$iterm getInst] getName] $pin_name [$chosen getName] $chosen_distance $chosen_arrival $target]
}
global_connect
detailed_placement
estimate_parasitics -placement
repair_clock_nets

# ============================================================================
# Leaf arrivals evened out
# ============================================================================

# The tree builder balances branches behind clock gates, and long taps to
# the slices, only coarsely. A level can ask for the early leaves to be
# delayed (clock_equalize), until their sinks' mean arrival, a slice's own
# insertion included, comes within clock_tolerance of the clock's latest
# leaves. A driver whose loads are all sinks gets a chain of buffers at its
# input. One that also drives the tree keeps it, and its sinks move behind
# a chain of their own.
proc leaf_groups {block clock insertion} {
    set groups {}
    set sinks {}
    set pins [clock_sinks $clock]
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set extra 0.0
        if {[[$iterm getInst] getMaster] ne "" && [[[$iterm getInst] getMaster] isBlock]} {
            set pin_name [[$iterm getMTerm] getName]
            if {[dict exists $insertion $pin_name]} {
                set extra [dict get $insertion $pin_name]
            }
        }
        dict lappend groups [[$driver getInst] getName] [expr {[get_property $pin arrival_max_rise] + $extra}]
        dict lappend sinks [[$driver getInst] getName] $iterm
    }
    set leaves {}
    dict for {driver arrivals} $groups {
        set inst [$block findInst $driver]
        set pure 1
        foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
            if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
            if {[regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                set pure 0
                break
            }
        }
        set total 0.0
        foreach arrival $arrivals {
            set total [expr {$total + $arrival}]
        }
        lappend leaves [list $inst [expr {$total / [llength $arrivals]}] $pure [dict get $sinks $driver]]
    }
    return $leaves
}

proc delay_leaf {block leaf count master tag} {
    lassign $leaf inst mean pure sinks
    if {$pure} {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL"} {
            set pin [$inst findITerm A]
        }
        set loads [list $pin]
        set net [$pin getNet]
    } else {
        set loads $sinks
        set net [[$inst getFirstOutput] getNet]
    }
    lassign [$inst getLocation] x y
    set leaf_master [[$inst getMaster] getName]
    if {![string match BUF* $leaf_master]} {
        set leaf_master [lindex $::clock_buffers end]
    }
    for {set index 0} {$index < $count} {incr index} {
        # The last buffer of a chain that drives the sinks themselves is of
        # the leaf's own size.
        set chain_master $master
        if {!$pure && $index == $count - 1} {
            set chain_master [[ord::get_db] findMaster $leaf_master]
        }
        set buffer [odb::dbInst_create $block $chain_master clkbuf_even_${tag}_$index]
        set delayed [odb::dbNet_create $block clknet_even_${tag}_$index]
        $delayed setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $delayed
    }
    foreach pin $loads {
        $pin disconnect
        $pin connect $net
    }
}

if {[info exists clock_equalize] && $clock_equalize} {
    # A macro's tap that hangs on a leaf would be delayed with the leaf's
    # registers, so it moves up to the leaf's own input first.
    foreach inst [$block getInsts] {
        if {![regexp {^clkbuf_(macro_\d+|tap_\d+_1)$} [$inst getName]]} continue
        set input [$inst findITerm A]
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        if {![string match clkbuf* [$leaf getName]] || [$leaf getName] eq [$inst getName]} continue
        set feeds_registers 0
        foreach load [[$driver getNet] getITerms] {
            if {![$load isOutputSignal] && ![regexp {^(BUF|INV|ICG)} [[[$load getInst] getMaster] getName]]} {
                set feeds_registers 1
            }
        }
        if {$feeds_registers} {
            $input disconnect
            $input connect [[$leaf findITerm A] getNet]
        }
    }

    set delay_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
    # A buffer of the chain came to 25 to 27 ps at SS on the first trees.
    # Each round adds whole buffers short of the gap, so no leaf overshoots.
    set step 26.0
    set serial 0
    foreach clock {core_clk ring_clk} {
        estimate_parasitics -placement
        set leaves [leaf_groups $block $clock $block_insertion]
        if {![llength $leaves]} continue
        set means [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
        set target [lindex $means [expr {int(0.95 * ([llength $means] - 1))}]]
        puts [format "clock tree: %s leaves %d, mean arrival %.1f to %.1f ps, target %.1f ps" \
            $clock [llength $leaves] [lindex $means 0] [lindex $means end] $target]
        for {set round 0} {$round < 3} {incr round} {
            set inserted 0
            set wanted 0.0
            foreach leaf $leaves {
                lassign $leaf inst mean
                set gap [expr {$target - $mean}]
                if {$gap <= $clock_tolerance} continue
                set count [expr {max(1, int(floor($gap / $step + 0.25)))}]
                delay_leaf $block $leaf $count $delay_master $serial
                incr serial
                incr inserted $count
                set wanted [expr {$wanted + $gap}]
            }
            if {!$inserted} break
            global_connect
            estimate_parasitics -placement
            set before {}
            foreach leaf $leaves {
                dict set before [lindex $leaf 0] [lindex $leaf 1]
            }
            set leaves [leaf_groups $block $clock $block_insertion]
            set gained 0.0
            foreach leaf $leaves {
                lassign $leaf inst mean
                if {[dict exists $before $inst]} {
                    set gained [expr {$gained + $mean - [dict get $before $inst]}]
                }
            }
            if {$gained > 0} {
                set step [expr {max(8.0, $gained / $inserted)}]
            }
            set means [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
            puts [format "clock tree: %s round %d, %d buffers, %.1f ps a buffer, leaves %.1f to %.1f ps" \
                $clock $round $inserted $step [lindex $means 0] [lindex $means end]]
        }
    }
    detailed_placement
    estimate_parasitics -placement
}

# The delay of one chain buffer, as the last round measured it
set leaf_step [expr {[info exists step] ? $step : 26.0}]

# ============================================================================
# Ring tree against the core tree
# ============================================================================

# The tester drives both clock ports from one clock in shift mode, so the
# earlier tree is delayed at its root until the two register means agree
# within about half a buffer. Functional timing is unchanged, because the port
# budgets follow the mean arrival of each clock.
proc mean_arrival {clock} {
    set pins [clock_sinks $clock]
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {[llength $pins] ? $total / [llength $pins] : 0.0}]
}

set delay_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set early ""
for {set step 0} {$step < 24} {incr step} {
    estimate_parasitics -placement
    set core_mean [mean_arrival core_clk]
    set ring_mean [mean_arrival ring_clk]
    puts [format "clock tree: core_clk mean %.1f ps, ring_clk mean %.1f ps" $core_mean $ring_mean]
    if {$early eq ""} {
        set early [expr {$ring_mean < $core_mean ? "ring_clk" : "core_clk"}]
    }
    set gap [expr {$early eq "ring_clk" ? $core_mean - $ring_mean : $ring_mean - $core_mean}]
    if {$gap < 15.0} break

    set port [$block findBTerm $early]
    set net  [$port getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set buffer [odb::dbInst_create $block $delay_master clkbuf_${early}_delay_$step]
    set delayed [odb::dbNet_create $block clknet_${early}_delay_$step]
    $delayed setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    set pin_box [$port getBBox]
    $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
    $buffer setPlacementStatus PLACED
}
global_connect
estimate_parasitics -placement

# ============================================================================
# Block clock pins paired
# ============================================================================

# A slice times the paths between its two trees from one port arrival in
# shift mode, so the top delivers its ring and core clock pins together,
# the slice's own insertion at each pin included. The trees above are
# balanced clock by clock, and left a slice's ring clock up to 120 ps ahead
# of its core clock in the routed top, where flat timing missed shift-mode
# hold inside the slice by 91 ps. The earlier pin of each pair gets a chain
# of delay buffers ahead of its own buffer, at about a buffer a step.
if {![info exists serial]} {
    set serial 0
}
if {![info exists clock_tolerance]} {
    set clock_tolerance 15.0
}
set pairs {}
foreach item $macro_clock_pins {
    lassign $item iterm root
    set pin_name [[$iterm getMTerm] getName]
    if {[dict exists $block_insertion $pin_name]} {
        dict set pairs [[$iterm getInst] getName] $pin_name $iterm
    }
}
proc pin_arrival {iterm insertion} {
    set pin_name [[$iterm getMTerm] getName]
    set pin [get_pins [[$iterm getInst] getName]/$pin_name]
    return [expr {[get_property $pin arrival_max_rise] + [dict get $insertion $pin_name]}]
}
for {set round 0} {$round < 3} {incr round} {
    set inserted 0
    dict for {inst pins} $pairs {
        if {![dict exists $pins core_clk] || ![dict exists $pins ring_clk]} continue
        set core [pin_arrival [dict get $pins core_clk] $block_insertion]
        set ring [pin_arrival [dict get $pins ring_clk] $block_insertion]
        set gap [expr {$core - $ring}]
        if {abs($gap) <= $clock_tolerance} continue
        set early [dict get $pins [expr {$gap > 0 ? "ring_clk" : "core_clk"}]]
        set driver [[[$early getNet] getFirstOutput] getInst]
        set count [expr {max(1, int(floor(abs($gap) / $leaf_step + 0.25)))}]
        puts [format "clock tree: %s core %.1f ps, ring %.1f ps, %d buffers ahead of %s" \
            $inst $core $ring $count [$driver getName]]
        delay_leaf $block [list $driver 0.0 1 {}] $count $delay_master pair_$serial
        incr serial
        incr inserted $count
    }
    if {!$inserted} break
    global_connect
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
foreach item $macro_clock_pins {
    lassign $item iterm root
    set pin_name [[$iterm getMTerm] getName]
    if {![dict exists $block_insertion $pin_name]} continue
    puts [format "clock tree: %s/%s arrival with its insertion %.1f ps" \
        [[$iterm getInst] getName] $pin_name [pin_arrival $iterm $block_insertion]]
}
foreach clock {core_clk ring_clk} {
    set arrivals [lsort -real [lmap pin [clock_sinks $clock] {get_property $pin arrival_max_rise}]]
    if {[llength $arrivals]} {
        puts [format "clock tree: %s %d sinks from %.1f to %.1f ps, mean %.1f ps" $clock [llength $arrivals] \
            [lindex $arrivals 0] [lindex $arrivals end] [mean_arrival $clock]]
    }
}

# ============================================================================
# Propagated clocks
# ============================================================================

# The port budgets count from the mean register arrival, so the SDC is
# read again once every sink is on the tree.
read_constraints $sdc_func
estimate_wires
estimate_parasitics -placement
report_stage "tree before repair" $out/reports/4_cts_tree.txt

# ============================================================================
# Repair
# ============================================================================

repair_electrical
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 80

set guarded [ram_input_nets $block $ram_masters]
if {[llength $guarded]} {
    set_dont_touch [get_nets $guarded]
}
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
if {[llength $guarded]} {
    unset_dont_touch [get_nets $guarded]
}

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage "tree" $out/reports/4_cts_timing.txt

write_db $out/4_cts.odb
