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
# Tree cells out of the band rows
# ============================================================================

# The tracks that a level keeps for the level above are routing blockages
# on the upper clock layer (the slice's M6 bands). A trunk between two tree
# cells under a band has no way onto that layer, and the detailed router
# then takes the layer below the pair (record elm_slice_clock_5). So every
# legalization of this stage is followed by one with the band rows blocked,
# in which only the tree's buffers, inverters and clock gates must leave
# them. Registers, latches and cells inside the bands are locked meanwhile,
# and other logic may make room. With the logic outside the bands locked as
# well, the row gates' BUFx16f leaf drivers went up to 23 um to find a gap.
set band_layer [lindex $clock_layers end]
set band_rows  {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $band_layer} continue
    if {[$box getDX] < [[$block getCoreArea] dx] / 2} continue
    lappend band_rows [list [$box yMin] [$box yMax]]
}

proc in_band_rows {inst} {
    global band_rows
    set box [$inst getBBox]
    foreach band $band_rows {
        lassign $band low high
        if {[$box yMax] > $low && [$box yMin] < $high} {
            return 1
        }
    }
    return 0
}

proc tree_cells {block} {
    set cells {}
    set queue {}
    foreach port {core_clk ring_clk} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|INV|ICG)} $master]} continue
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
            if {[dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] $inst
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return $cells
}

proc legalize_tree {block} {
    global band_rows band_layer
    detailed_placement
    if {![llength $band_rows]} return

    set cells [tree_cells $block]
    set inside 0
    dict for {name inst} $cells {
        incr inside [in_band_rows $inst]
    }
    if {!$inside} return

    set core [$block getCoreArea]
    set blockages {}
    foreach band $band_rows {
        lassign $band low high
        lappend blockages [odb::dbBlockage_create $block [$core xMin] $low [$core xMax] $high]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[[$inst getMaster] findMTerm CLK] eq "NULL" && ![in_band_rows $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }

    set left 0
    dict for {name inst} $cells {
        incr left [in_band_rows $inst]
    }
    puts [format "clock tree: %d of %d tree cells in the %s band rows, %d after legalization" \
        $inside [dict size $cells] $band_layer $left]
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
# Propagated tree
# ============================================================================

set ::clock_tree_built 1
read_constraints $sdc_func
estimate_wires
estimate_parasitics -placement

# ============================================================================
# Slow tree nets split
# ============================================================================

# A level can set a slew limit for its tree nets on placement estimates
# (clock_net_slew, ps). A net driven by a tree buffer and over the limit is
# split in two along the longer side of its loads, and the half away from
# the driver gets a copy of the driver, so the tree keeps its depth. A copy
# that drives registers stands at their centre. A copy that drives tree
# buffers stands beside its original, because copies at the centre of
# their half lengthened the nets above, which then needed copies of their
# own, and the leaves came out about 60 ps later in a trial. A clock port
# over the limit gets a buffer beside it, which is no tap, because it
# stands at the die edge below the slice row.
#
# A level can also bound the spread of a leaf's registers (clock_leaf_span,
# um, along either side), since the estimates take every clock wire on the
# upper clock layers while a leaf routes as a signal, down to M2. A leaf
# over the bound is split in the same way, but its copy stands beside the
# original. At the far registers' centre, the copy's input lengthened the
# trunk above by up to 35 um, which the global router laid on M4 along the
# band edges.
proc tree_nets {block} {
    set levels {}
    set queue {}
    foreach port {core_clk ring_clk} {
        lappend queue [list [[$block findBTerm $port] getNet] 0]
    }
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level
        if {[dict exists $levels [$net getName]]} continue
        dict set levels [$net getName] $level
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ![regexp {^(BUF|INV|ICG)} [$master getName]]} continue
            set output [[$iterm getInst] getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [expr {$level + 1}]]
            }
        }
    }
    set nets {}
    foreach {name level} $levels {
        lappend nets [list [$block findNet $name] $level]
    }
    return [lmap item [lsort -integer -decreasing -index 1 $nets] {lindex $item 0}]
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# The loads part into two groups by one-dimensional two-means along the
# longer side, which keeps a few far registers of a leaf apart from the rest.
proc split_net {block net driver name {beside 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
        }
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
    set values [lmap load $loads {lindex $load $axis}]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    for {set round 0} {$round < 8} {incr round} {
        set lower {}
        set upper {}
        foreach value $values {
            if {abs($value - $low) <= abs($value - $high)} {
                lappend lower $value
            } else {
                lappend upper $value
            }
        }
        if {![llength $lower] || ![llength $upper]} {
            return 0
        }
        set low  [expr {[tcl::mathop::+ {*}$lower] / double([llength $lower])}]
        set high [expr {[tcl::mathop::+ {*}$upper] / double([llength $upper])}]
    }
    lassign [$driver getLocation] driver_x driver_y
    set here [expr {$axis == 1 ? $driver_x : $driver_y}]
    set far_center [expr {abs($here - $low) <= abs($here - $high) ? $high : $low}]
    set near_center [expr {$far_center == $high ? $low : $high}]

    set far {}
    foreach load $loads {
        set value [lindex $load $axis]
        if {abs($value - $far_center) < abs($value - $near_center)} {
            lappend far $load
        }
    }
    set output [$driver getFirstOutput]
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block clknet_[string range $name 7 end]]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach load $far {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $copy_net
    }
    set sinks 0
    foreach load $far {
        set master [[[lindex $load 0] getInst] getMaster]
        if {![regexp {^(BUF|INV|ICG)} [$master getName]]} {
            incr sinks
        }
    }
    if {$sinks && !$beside} {
        set copy_x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
        set copy_y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
    } else {
        set copy_x $driver_x
        set copy_y $driver_y
    }
    $copy setLocation [expr {int($copy_x)}] [expr {int($copy_y)}]
    $copy setPlacementStatus PLACED
    return 1
}

proc leaf_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(BUF|INV|ICG)} [$master getName]]} {
            return 0.0
        }
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {max($spread_x, $spread_y) / double([[$net getBlock] getDbUnitsPerMicron])}]
}

if {[info exists clock_net_slew] || [info exists clock_leaf_span]} {
    set port_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
    set split 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set changed 0
        foreach net [tree_nets $block] {
            set worst [expr {[info exists clock_net_slew] ? [worst_load_slew $net] : 0.0}]
            set span  [expr {[info exists clock_leaf_span] ? [leaf_span $net] : 0.0}]
            set slow  [expr {[info exists clock_net_slew] && $worst > $clock_net_slew}]
            set wide  [expr {[info exists clock_leaf_span] && $span > $clock_leaf_span}]
            if {!$slow && !$wide} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" && !$slow} continue
            if {$driver eq "NULL"} {
                set port [lindex [$net getBTerms] 0]
                set name [$port getName]
                set buffer [odb::dbInst_create $block $port_master clkbuf_port_$name]
                set buffered [odb::dbNet_create $block clknet_port_$name]
                $buffered setSigType CLOCK
                foreach iterm [$net getITerms] {
                    $iterm disconnect
                    $iterm connect $buffered
                }
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $buffered
                set pin_box [$port getBBox]
                $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
                $buffer setPlacementStatus PLACED
                puts [format "clock tree: port %s at %.1f ps, buffered" $name $worst]
                incr changed
                continue
            }
            set inst [$driver getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            if {[split_net $block $net $inst clkbuf_split_$split [expr {!$slow}]]} {
                if {$slow} {
                    puts [format "clock tree: %s at %.1f ps, split by clkbuf_split_%d" [$net getName] $worst $split]
                } else {
                    puts [format "clock tree: %s over %.1f um, split by clkbuf_split_%d" [$net getName] $span $split]
                }
                incr split
                incr changed
            }
        }
        if {!$changed} break
        estimate_parasitics -placement
    }
}

# ============================================================================
# Tree buffers moved to their clustered loads
# ============================================================================

# Split copies of a tree buffer stand beside their original, so a buffer
# above them can end up driving a dozen tree buffers stacked at one spot
# tens of um away. On the routed top of record birzai_elm_route_6,
# clkbuf_3_3_0_core_clk_regs (BUFx12f) drove twelve BUFx12f inputs
# (27 fF) in a 2 um box 37 um away, and sign-off read them at 62.0 to
# 63.7 ps at SS, while the placement estimate had the net under the split
# limit. A level can give a reach (clock_cluster_reach, um): a tree buffer
# whose loads are three or more tree cells within a box of that size, more
# than twice the reach from it, moves along the straight line to their
# centre until it stands at the reach. The wire from its own driver to the
# loads gets no longer, and its long part now carries one input pin instead
# of the cluster.
if {[info exists clock_cluster_reach]} {
    set reach [expr {$clock_cluster_reach * [$block getDbUnitsPerMicron]}]
    set moved 0
    foreach net [tree_nets $block] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set xs {}
        set ys {}
        set tree 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                set tree 0
                break
            }
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        if {!$tree || [llength $xs] < 3} continue
        if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $reach
                || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $reach} continue
        set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        lassign [$inst getLocation] x y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$distance <= 2 * $reach} continue
        set share [expr {$reach / $distance}]
        set new_x [expr {int($centre_x + ($x - $centre_x) * $share)}]
        set new_y [expr {int($centre_y + ($y - $centre_y) * $share)}]
        $inst setLocation $new_x $new_y
        $inst setPlacementStatus PLACED
        puts [format "clock tree: %s moved %.1f um to its %d loads on %s" [$inst getName] \
            [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron])}] \
            [llength $xs] [$net getName]]
        incr moved
    }
    if {$moved} {
        estimate_parasitics -placement
    }
}

# ============================================================================
# Clock gates sized
# ============================================================================

# A level can list stronger clock gates (clock_gate_masters, weakest first,
# without the flavour). A gate whose output net is over clock_net_slew on
# placement estimates takes the weakest of them that brings it under, or
# the strongest, in its own flavour. On the top the update dispatcher's
# response gate, an ICGx1, drove its tree buffer and two split copies at
# 108 ps on estimates and 76 ps routed, and that error put its registers
# about 35 ps earlier against the rest of the tree after routing than on
# the estimates that the leaves were evened out on (record
# birzai_elm_route_4).
if {[info exists clock_gate_masters] && [info exists clock_net_slew]} {
    foreach inst [$block getInsts] {
        set from [[$inst getMaster] getName]
        if {![regexp {^ICG.*(_ASAP7_75t_[A-Z]+)$} $from -> flavour]} continue
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        set before [worst_load_slew $net]
        if {$before <= $clock_net_slew} continue
        set after $before
        foreach base $clock_gate_masters {
            if {[[ord::get_db] findMaster $base$flavour] eq "NULL"} continue
            replace_cell [$inst getName] $base$flavour
            estimate_parasitics -placement
            set after [worst_load_slew $net]
            if {$after <= $clock_net_slew} break
        }
        puts [format "clock tree: %s from %s at %.1f ps to %s at %.1f ps" \
            [$inst getName] $from $before [[$inst getMaster] getName] $after]
    }
}

# ============================================================================
# Macro clock pins on the register tree
# ============================================================================

# Taps are the tree buffers that hang, through buffers only, on the net
# that the macro had. A tap behind a clock gate would stop the macro's
# clock with the gate. A level can widen the names taken as taps beyond
# the tree builder's own buffers (clock_tap_names, a regular expression).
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

if {![info exists clock_tap_names]} {
    set clock_tap_names {^clkbuf}
}
proc tree_taps {block} {
    global clock_tap_names
    set taps {}
    foreach inst [$block getInsts] {
        if {![regexp $clock_tap_names [$inst getName]]} continue
        if {[string match clkbuf_port_* [$inst getName]]} continue
        set output [$inst getFirstOutput]
        set arrival [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
        lappend taps [list $inst [root_net $inst] $arrival]
    }
    return $taps
}
set taps [tree_taps $block]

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
# whose arrival, plus the wire and 20 ps for the buffer (and 20 ps for the
# repeater beside the tap, where taps are chained), comes nearest the
# registers' mean less the macro's own insertion. A RAM has none, so its
# buffer lands on a nearby leaf. Long tap wires are buffered by
# repair_clock_nets below, and a level can set their delay a micron
# (clock_wire_delay).
if {![info exists clock_wire_delay]} {
    set clock_wire_delay 0.1
}
set tap_repeater [expr {[info exists clock_tap_spacing] ? 20.0 : 0.0}]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster [lindex $clock_buffers end]]

# A level can ask for long taps to be driven by the largest tree buffer at
# a fixed spacing (clock_tap_spacing, um), placed along the tap's path. The
# tree builder's repair would use small repeaters, which took up to 1 ps/um
# on the far slices' taps. The first repeater stands beside the tap, because
# a tree buffer that fed eight chains with their first repeaters 50 to
# 110 um away reached 135 ps at their inputs.
proc block_crossing {boxes fixed from to vertical} {
    set crossed 0
    foreach box $boxes {
        lassign $box low_x low_y high_x high_y
        if {$vertical} {
            lassign [list $low_y $high_y $low_x $high_x] low high side_low side_high
        } else {
            lassign [list $low_x $high_x $low_y $high_y] low high side_low side_high
        }
        if {$fixed <= $side_low || $fixed >= $side_high} continue
        set overlap [expr {min(max($from, $to), $high) - max(min($from, $to), $low)}]
        set crossed [expr {$crossed + max(0, $overlap)}]
    }
    return $crossed
}

# A path is a list of corner points joined by straight runs across or up.
# Its cost is the length of block it crosses, then its length.
proc path_crossing {boxes points} {
    set crossed 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from from_x from_y
        lassign $to to_x to_y
        if {$from_x == $to_x} {
            set crossed [expr {$crossed + [block_crossing $boxes $from_x $from_y $to_y 1]}]
        } else {
            set crossed [expr {$crossed + [block_crossing $boxes $from_y $from_x $to_x 0]}]
        }
    }
    return $crossed
}

proc path_length {points} {
    set length 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from from_x from_y
        lassign $to to_x to_y
        set length [expr {$length + abs($to_x - $from_x) + abs($to_y - $from_y)}]
    }
    return $length
}

# The middles of the gaps between the blocks along one axis (0 across,
# 1 up), where no block covers the gap's middle.
proc block_gaps {boxes vertical} {
    set edges {}
    foreach box $boxes {
        lassign $box low_x low_y high_x high_y
        lappend edges {*}[expr {$vertical ? [list $low_y $high_y] : [list $low_x $high_x]}]
    }
    set edges [lsort -integer -unique $edges]
    set gaps {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set middle [expr {($low + $high) / 2}]
        set covered 0
        foreach box $boxes {
            lassign $box low_x low_y high_x high_y
            lassign [expr {$vertical ? [list $low_y $high_y] : [list $low_x $high_x]}] box_low box_high
            if {$middle > $box_low && $middle < $box_high} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend gaps $middle
        }
    }
    return $gaps
}

# The repeaters follow the path that crosses least of the blocks, since a
# repeater placed on a slice is legalized far off its path. Taps from the
# port's buffer at the die edge ran through the south slices and reached
# 194 ps at the global route. Beside the two L-shaped paths, a path may run
# up a channel between block columns or along one between block rows: the
# top's far slice taps from the south pins had taken the L along the die
# edge and up through a slice, because the other L started 2 um inside the
# next slice's column, and detailed routing left 100 um between two
# repeaters, 88.8 ps at the second (record birzai_elm_route_5).
proc tap_wire {block net from to master index} {
    global clock_tap_spacing dbu block_boxes
    if {![info exists clock_tap_spacing]} {
        return $net
    }
    if {![info exists block_boxes]} {
        set block_boxes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lassign $from from_x from_y
    lassign $to to_x to_y
    set paths [list \
        [list $from [list $to_x $from_y] $to] \
        [list $from [list $from_x $to_y] $to]]
    foreach x [block_gaps $block_boxes 0] {
        lappend paths [list $from [list $x $from_y] [list $x $to_y] $to]
    }
    foreach y [block_gaps $block_boxes 1] {
        lappend paths [list $from [list $from_x $y] [list $to_x $y] $to]
    }
    set chosen ""
    foreach path $paths {
        set cost [list [path_crossing $block_boxes $path] [path_length $path]]
        if {$chosen eq "" || [lindex $cost 0] < [lindex $best 0] ||
            ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
            set chosen $path
            set best $cost
        }
    }
    set length [lindex $best 1]
    set count [expr {int(ceil($length / double($clock_tap_spacing * $dbu)))}]
    for {set step 1} {$step <= $count} {incr step} {
        # The point at this distance along the path
        set along [expr {double($step - 1) * $length / $count}]
        foreach start [lrange $chosen 0 end-1] end [lrange $chosen 1 end] {
            lassign $start x y
            lassign $end end_x end_y
            set run [expr {abs($end_x - $x) + abs($end_y - $y)}]
            if {$along <= $run} {
                if {$end_x != $x} {
                    set x [expr {$x + ($end_x < $x ? -$along : $along)}]
                } else {
                    set y [expr {$y + ($end_y < $y ? -$along : $along)}]
                }
                break
            }
            set along [expr {$along - $run}]
            lassign $end x y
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
        set cost [expr {abs($arrival + $tap_repeater + $clock_wire_delay * $distance - $target) + 0.2 * $distance}]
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
legalize_tree $block

# A tap's repeater that lands on a slice is legalized off its path: on the
# top that left 100.3 um between clkbuf_tap_14_5 and clkbuf_tap_14_6, and
# 91.7 ps at the second at sign-off (record birzai_elm_route_4). A repeater
# that drives more than 1.3 spacings after legalization takes the root
# buffer's master. A repeater put in the gap instead added its delay to the
# far slice's chain, the latest of the tree, and took the slice's core pin
# from 309.8 to 327.8 ps.
if {[info exists clock_tap_spacing]} {
    set strong [[ord::get_db] findMaster $clock_root_buffer]
    set widened 0
    foreach inst [$block getInsts] {
        if {![regexp {^clkbuf_tap_\d+_\d+$} [$inst getName]]} continue
        lassign [$inst getLocation] from_x from_y
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            lassign [$load getAvgXY] found to_x to_y
            set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
            if {$length <= 1.3 * $clock_tap_spacing} continue
            $inst swapMaster $strong
            puts [format "clock tree: %s drives %s %.1f um away, now %s" \
                [$inst getName] [[$load getInst] getName] $length [$strong getName]]
            incr widened
        }
    }
    if {$widened} {
        legalize_tree $block
    }

    # A tree buffer over 1.6 spacings from a tree load after legalization
    # gets repeaters on the way. A split copy that stands beside its
    # original on the spine drove one leaf buffer by the south pins 112 um
    # away, at 65.2 ps at sign-off (clkbuf_leaf_142_core_clk_regs, record
    # birzai_elm_route_5), which the estimates had put under the limit.
    set repeated 0
    foreach net [tree_nets $block] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        lassign [[$driver getInst] getLocation] from_x from_y
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set load_master [[$load getInst] getMaster]
            if {![$load_master isBlock] && ![regexp {^(BUF|INV|ICG)} [$load_master getName]]} continue
            lassign [$load getAvgXY] found to_x to_y
            set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
            if {$length <= 1.6 * $clock_tap_spacing} continue
            $load disconnect
            $load connect [tap_wire $block $net [list $from_x $from_y] [list $to_x $to_y] $master long_$repeated]
            puts [format "clock tree: %s drives %s %.1f um away, repeated" \
                [[$driver getInst] getName] [[$load getInst] getName] $length]
            incr repeated
        }
    }
    if {$repeated} {
        legalize_tree $block
    }
}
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

    # Both clocks are evened out to the later of their two targets, because
    # shift mode runs both trees from one tester clock. The root delay below
    # then has little or nothing left to do.
    proc common_target {block insertion} {
        set targets {}
        foreach clock {core_clk ring_clk} {
            set leaves [leaf_groups $block $clock $insertion]
            if {![llength $leaves]} continue
            set means [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
            lappend targets [lindex $means [expr {int(0.95 * ([llength $means] - 1))}]]
        }
        return [tcl::mathfunc::max {*}$targets]
    }
    set target [common_target $block $block_insertion]

    # A leaf later than the target can only be moved. One whose sinks all
    # hang on it is taken off its branch and hung on the tap that brings it
    # nearest the target from below, and the chains below then even it out.
    # The reset synchronizer's two registers by the south edge sat 70 ps
    # late behind three repeaters of a long branch.
    set moved 0
    foreach clock {core_clk ring_clk} {
        set taps [tree_taps $block]
        foreach leaf [leaf_groups $block $clock $block_insertion] {
            lassign $leaf inst mean pure
            if {!$pure || $mean <= $target + $clock_tolerance} continue
            set input [$inst findITerm CLK]
            if {$input eq "NULL"} {
                set input [$inst findITerm A]
            }
            set own [expr {$mean - [get_property [get_pins [$inst getName]/[[$input getMTerm] getName]] arrival_max_rise]}]
            lassign [$input getAvgXY] found pin_x pin_y
            set chosen ""
            foreach tap $taps {
                lassign $tap tap_inst tap_root arrival
                if {$tap_root ne $clock || $tap_inst eq $inst} continue
                lassign [$tap_inst getLocation] x y
                set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
                set estimate [expr {$arrival + $tap_repeater + $clock_wire_delay * $distance + $own}]
                if {$estimate > $target - $clock_tolerance} continue
                set cost [expr {$target - $estimate + 0.2 * $distance}]
                if {$chosen eq "" || $cost < $best} {
                    set chosen $tap_inst
                    set best $cost
                    set chosen_estimate $estimate
                }
            }
            if {$chosen eq ""} continue
            set old_net [$input getNet]
            $input disconnect
            $input connect [tap_wire $block [[$chosen getFirstOutput] getNet] \
                [$chosen getLocation] [list $pin_x $pin_y] $master late_$moved]
            puts [format "clock tree: %s at %.1f ps moved to %s, %.1f ps expected" \
                [$inst getName] $mean [$chosen getName] $chosen_estimate]
            incr moved

            # Buffers of the old branch left without loads are removed.
            while {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
                set driver [lindex [$old_net getITerms] 0]
                set buffer [$driver getInst]
                if {![string match BUF* [[$buffer getMaster] getName]]} break
                set upstream [[$buffer findITerm A] getNet]
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $old_net
                set old_net $upstream
            }
        }
    }
    if {$moved} {
        global_connect
        estimate_parasitics -placement
        set target [common_target $block $block_insertion]
    }

    # A buffer of the chain came to 25 to 27 ps at SS on the first trees.
    # Each round adds whole buffers short of the gap, so no leaf overshoots.
    # The step is measured on the delayed leaves alone and starts afresh for
    # each clock. A last core round of one buffer once measured 16.3 ps, and
    # the ring leaves then took 18 buffers for a 300 ps gap and overshot by
    # up to 240 ps.
    set delay_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
    set serial 0
    foreach clock {core_clk ring_clk} {
        set step 26.0
        estimate_parasitics -placement
        set leaves [leaf_groups $block $clock $block_insertion]
        if {![llength $leaves]} continue
        set means [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
        puts [format "clock tree: %s leaves %d, mean arrival %.1f to %.1f ps, target %.1f ps" \
            $clock [llength $leaves] [lindex $means 0] [lindex $means end] $target]
        for {set round 0} {$round < 3} {incr round} {
            set inserted 0
            set delayed {}
            foreach leaf $leaves {
                lassign $leaf inst mean pure
                set gap [expr {$target - $mean}]
                if {$gap <= $clock_tolerance} continue
                set count [expr {max(1, int(floor($gap / $step + 0.25)))}]
                delay_leaf $block $leaf $count $delay_master $serial
                set driver [expr {$pure ? [$inst getName] : "clkbuf_even_${serial}_[expr {$count - 1}]"}]
                dict set delayed $driver [list $mean $count]
                incr serial
                incr inserted $count
            }
            if {!$inserted} break
            global_connect
            estimate_parasitics -placement
            set leaves [leaf_groups $block $clock $block_insertion]
            set gained 0.0
            set counted 0
            foreach leaf $leaves {
                lassign $leaf inst mean
                if {[dict exists $delayed [$inst getName]]} {
                    lassign [dict get $delayed [$inst getName]] before count
                    set gained [expr {$gained + $mean - $before}]
                    incr counted $count
                }
            }
            if {$counted && $gained > 0} {
                set step [expr {max(8.0, $gained / $counted)}]
            }
            set means [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
            puts [format "clock tree: %s round %d, %d buffers, %.1f ps a buffer, leaves %.1f to %.1f ps" \
                $clock $round $inserted $step [lindex $means 0] [lindex $means end]]
        }
    }
    legalize_tree $block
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
# shift mode, so the top delivers its ring and core clock pins together.
# The trees above are balanced clock by clock, and left a slice's ring
# clock up to 120 ps ahead of its core clock in the routed top, where flat
# timing missed shift-mode hold inside the slice by 91 ps. A level gives
# the window in which the ring pin may follow the core pin at its own
# (clock_pair_window, ps, earliest and latest). A pair outside it gets a
# chain of delay buffers ahead of the earlier pin's buffer, aimed at the
# middle of the window, at about a buffer a step.
if {![info exists serial]} {
    set serial 0
}
if {![info exists clock_tolerance]} {
    set clock_tolerance 15.0
}
if {![info exists clock_pair_window]} {
    set clock_pair_window [list [expr {-$clock_tolerance}] $clock_tolerance]
}
lassign $clock_pair_window pair_low pair_high
set pair_aim [expr {($pair_low + $pair_high) / 2.0}]
set pairs {}
foreach item $macro_clock_pins {
    lassign $item iterm root
    set pin_name [[$iterm getMTerm] getName]
    if {[dict exists $block_insertion $pin_name]} {
        dict set pairs [[$iterm getInst] getName] $pin_name $iterm
    }
}
proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}
for {set round 0} {$round < 3} {incr round} {
    set inserted 0
    dict for {inst pins} $pairs {
        if {![dict exists $pins core_clk] || ![dict exists $pins ring_clk]} continue
        set core [pin_arrival [dict get $pins core_clk]]
        set ring [pin_arrival [dict get $pins ring_clk]]
        set gap [expr {$ring - $core}]
        if {$gap >= $pair_low && $gap <= $pair_high} continue
        set early [dict get $pins [expr {$gap < $pair_low ? "ring_clk" : "core_clk"}]]
        set driver [[[$early getNet] getFirstOutput] getInst]
        set count [expr {max(1, int(round(abs($pair_aim - $gap) / $leaf_step)))}]
        puts [format "clock tree: %s core pin %.1f ps, ring pin %.1f ps, %d buffers ahead of %s" \
            $inst $core $ring $count [$driver getName]]
        delay_leaf $block [list $driver 0.0 1 {}] $count $delay_master pair_$serial
        incr serial
        incr inserted $count
    }
    if {!$inserted} break
    global_connect
    estimate_parasitics -placement
}
legalize_tree $block
estimate_parasitics -placement
foreach item $macro_clock_pins {
    lassign $item iterm root
    set pin_name [[$iterm getMTerm] getName]
    if {![dict exists $block_insertion $pin_name]} continue
    set arrival [pin_arrival $iterm]
    puts [format "clock tree: %s/%s arrival %.1f ps, with its insertion %.1f ps" \
        [[$iterm getInst] getName] $pin_name $arrival [expr {$arrival + [dict get $block_insertion $pin_name]}]]
}
foreach clock {core_clk ring_clk} {
    set arrivals [lsort -real [lmap pin [clock_sinks $clock] {get_property $pin arrival_max_rise}]]
    if {[llength $arrivals]} {
        puts [format "clock tree: %s %d sinks from %.1f to %.1f ps, mean %.1f ps" $clock [llength $arrivals] \
            [lindex $arrivals 0] [lindex $arrivals end] [mean_arrival $clock]]
    }
}

# ============================================================================
# Tree cells clear of the supply straps
# ============================================================================

# FastRoute gives up a trunk's clock layers where one of the trunk's pins
# lies in a gcell that the supply straps leave short of tracks on a clock
# layer, and lays that part of the net, often the whole net, on the layers
# below (record birzai_elm_clock_1). A level can give the tracks that every
# such gcell must keep free on each clock layer (clock_strap_tracks). Cells
# on a trunk that fall short move to the nearest site that keeps them, and
# every cell on a trunk is then FIRM, so that no later legalization moves
# one back under a strap.
proc tree_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 1
    }
    if {[string match ICG* [$master getName]]} {
        return 0
    }
    return [expr {[$master findMTerm CLK] ne "NULL"}]
}

# Cell name -> its pins on tree nets that reach no register or block
proc trunk_pins {block} {
    set pins {}
    foreach net [tree_nets $block] {
        set iterms [$net getITerms]
        set trunk 1
        foreach iterm $iterms {
            if {![$iterm isOutputSignal] && [tree_sink $iterm]} {
                set trunk 0
                break
            }
        }
        if {!$trunk} continue
        foreach iterm $iterms {
            dict lappend pins [[$iterm getInst] getName] $iterm
        }
    }
    return $pins
}

# Straps of a layer as {low high along_low along_high}, across the layer's
# direction and widened by their spacing to a track
proc strap_spans {block layer} {
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
                if {$horizontal != ([$wire getDX] > [$wire getDY])} continue
                set width [expr {$horizontal ? [$wire getDY] : [$wire getDX]}]
                set clearance [expr {[$layer getSpacing $width] + [$layer getWidth] / 2}]
                if {$horizontal} {
                    lappend spans [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}] \
                        [$wire xMin] [$wire xMax]]
                } else {
                    lappend spans [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}] \
                        [$wire yMin] [$wire yMax]]
                }
            }
        }
    }
    return $spans
}

# Free tracks of each clock layer, fewest over the gcells that a pin
# touches. A wide output pin spans two or three gcells, and FastRoute may
# take any of them.
proc pin_tracks {iterm} {
    global strap_layers gcell
    set box [$iterm getBBox]
    set fewest ""
    foreach item $strap_layers {
        lassign $item horizontal origin tracks by_gcell
        if {$horizontal} {
            lassign [list [$box yMin] [$box yMax] [$box xCenter]] pin_low pin_high along
        } else {
            lassign [list [$box xMin] [$box xMax] [$box yCenter]] pin_low pin_high along
        }
        for {set index [expr {($pin_low - $origin) / $gcell}]} {$index <= ($pin_high - $origin) / $gcell} {incr index} {
            set low   [expr {$origin + $index * $gcell}]
            set high  [expr {$low + $gcell}]
            set spans [expr {[dict exists $by_gcell $index] ? [dict get $by_gcell $index] : {}}]
            set free  0
            for {set track [expr {max(0, [lsearch -sorted -integer -bisect $tracks $low])}]} \
                    {$track < [llength $tracks] && [lindex $tracks $track] < $high} {incr track} {
                set position [lindex $tracks $track]
                if {$position < $low} continue
                set covered 0
                foreach span $spans {
                    lassign $span span_low span_high along_low along_high
                    if {$position > $span_low && $position < $span_high && $along >= $along_low && $along <= $along_high} {
                        set covered 1
                        break
                    }
                }
                incr free [expr {!$covered}]
            }
            set fewest [expr {$fewest eq "" ? $free : min($fewest, $free)}]
        }
    }
    return $fewest
}

proc short_of_tracks {iterms} {
    global clock_strap_tracks
    foreach iterm $iterms {
        if {[pin_tracks $iterm] < $clock_strap_tracks} {
            return 1
        }
    }
    return 0
}

if {[info exists clock_strap_tracks]} {
    # FastRoute lays its gcells from the die origin, 15 average track
    # pitches of the lowest routing layer apart (0.57 um on ASAP7).
    set die          [$block getDieArea]
    set route_layer  [[ord::get_db_tech] findLayer [lindex $signal_layers 0]]
    set route_tracks [$block findTrackGrid $route_layer]
    set route_lines  [expr {[$route_layer getDirection] eq "HORIZONTAL" ? [$route_tracks getGridY] : [$route_tracks getGridX]}]
    set gcell [expr {15 * int(([lindex $route_lines end] - [lindex $route_lines 0]) / ([llength $route_lines] - 1))}]

    # Clock layers with their tracks and their straps by gcell index
    set strap_layers {}
    foreach name $clock_layers {
        set layer      [[ord::get_db_tech] findLayer $name]
        set tracks     [$block findTrackGrid $layer]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set origin     [expr {$horizontal ? [$die yMin] : [$die xMin]}]
        set by_gcell   {}
        foreach span [strap_spans $block $layer] {
            lassign $span low high
            for {set index [expr {($low - $origin) / $gcell}]} {$index <= ($high - $origin) / $gcell} {incr index} {
                dict lappend by_gcell $index $span
            }
        }
        lappend strap_layers [list $horizontal $origin \
            [expr {$horizontal ? [$tracks getGridY] : [$tracks getGridX]}] $by_gcell]
    }

    # Row segments by their y, and the cells that legalization cannot move
    set trunk_cells [trunk_pins $block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set site       [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst isFixed] || [dict exists $trunk_cells [$inst getName]]} {
            set box [$inst getBBox]
            dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }

    # Moves within eight rows and 40 sites, nearest first
    set offsets {}
    for {set row_step -8} {$row_step <= 8} {incr row_step} {
        for {set site_step -40} {$site_step <= 40} {incr site_step} {
            set dx [expr {$site_step * $site_width}]
            set dy [expr {$row_step * $row_height}]
            lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
        }
    }
    set offsets [lrange [lsort -integer -index 0 $offsets] 1 end]

    # A delay chain stands in one row or one column with its buffers
    # abutted in chain order, so that the short nets between them stay
    # within their pins' reach: a chain whose buffers moved one by one
    # stood on both sides of a strap, and the router joined it on M3
    # (records birzai_elm_clock_1 and birzai_elm_chain_1). Those nets need
    # no clock layer, so only the pins of a chain's nets to other cells
    # must be clear of the straps. Each chain takes the nearest such span
    # to its first buffer. Every other trunk cell moves alone, and only
    # when it is short of tracks.
    set units {}
    foreach name [dict keys $trunk_cells] {
        if {[regexp {^clkbuf_even_(.+)_\d+$} $name -> tag]} {
            dict lappend units chain_$tag $name
        } else {
            dict lappend units $name $name
        }
    }
    set checked_pins {}
    dict for {unit names} $units {
        foreach name $names {
            set pins {}
            foreach iterm [dict get $trunk_cells $name] {
                foreach other [[$iterm getNet] getITerms] {
                    if {[[$other getInst] getName] ni $names} {
                        lappend pins $iterm
                        break
                    }
                }
            }
            dict set checked_pins $name $pins
        }
    }

    set short    0
    set chains   0
    set moved    0
    set distance 0
    dict for {unit names} $units {
        set chain [string match chain_* $unit]
        if {$chain} {
            set names [lsort -command {apply {{a b} {
                regexp {_(\d+)$} $a -> i
                regexp {_(\d+)$} $b -> j
                expr {$i - $j}
            }}} $names]
        }
        set is_short 0
        foreach name $names {
            if {[short_of_tracks [dict get $checked_pins $name]]} {
                set is_short 1
                break
            }
        }
        if {!$is_short && !$chain} continue
        incr short [expr {$is_short * [llength $names]}]
        incr chains $chain
        set cells {}
        # A chain is laid out in one row, left to right, or in one column,
        # bottom to top, from its first buffer
        set along 0
        set index 0
        foreach name $names {
            set inst [$block findInst $name]
            lassign [$inst getLocation] x y
            if {$index == 0} {
                lassign [list $x $y] chain_x chain_y
            }
            set width [[$inst getMaster] getWidth]
            lappend cells [list $name $inst $width [$inst getOrient] \
                [list row    [list [expr {$chain_x + $along}] $chain_y] \
                      column [list $chain_x [expr {$chain_y + $index * $row_height}]] \
                      placed [list $x $y]]]
            incr along $width
            incr index
        }
        # A chain tries its row and its column where it stands and then
        # nearby, the nearest first. A chain that neither keeps clear moves
        # as placed, by one offset for all its buffers.
        set tries {}
        if {$chain} {
            foreach offset [concat {{0 0 0}} $offsets] {
                lappend tries [list row {*}$offset] [list column {*}$offset]
            }
        }
        foreach offset $offsets {
            lappend tries [list placed {*}$offset]
        }
        set placed 0
        foreach try $tries {
            lassign $try base length dx dy
            set fits 1
            set targets {}
            foreach cell $cells {
                lassign $cell name inst width orient layouts
                lassign [dict get $layouts $base] x y
                set new_x [expr {$x + $dx}]
                set new_y [expr {$y + $dy}]
                set row_orient ""
                if {[dict exists $rows $new_y]} {
                    foreach segment [dict get $rows $new_y] {
                        lassign $segment row_low row_high segment_orient
                        if {$new_x >= $row_low && $new_x + $width <= $row_high} {
                            set row_orient $segment_orient
                            break
                        }
                    }
                }
                if {$row_orient eq ""} {
                    set fits 0
                    break
                }
                if {[dict exists $fixed $new_y]} {
                    foreach item [dict get $fixed $new_y] {
                        lassign $item low high other
                        if {$other ni $names && $low < $new_x + $width && $high > $new_x} {
                            set fits 0
                            break
                        }
                    }
                }
                if {!$fits} break
                lappend targets [list $inst $row_orient $new_x $new_y]
            }
            if {!$fits} continue
            foreach target $targets {
                lassign $target inst row_orient new_x new_y
                $inst setOrient $row_orient
                $inst setLocation $new_x $new_y
            }
            set placed 1
            foreach name $names {
                if {[short_of_tracks [dict get $checked_pins $name]]} {
                    set placed 0
                    break
                }
            }
            if {$placed} break
        }
        if {!$placed} {
            foreach cell $cells {
                lassign $cell name inst width orient layouts
                $inst setOrient $orient
                $inst setLocation {*}[dict get $layouts placed]
            }
            continue
        }
        foreach cell $cells {
            lassign $cell name inst width orient layouts
            lassign [dict get $layouts placed] old_x old_y
            dict set fixed $old_y [lsearch -all -inline -not -index 2 [dict get $fixed $old_y] $name]
        }
        foreach cell $cells {
            lassign $cell name inst width orient layouts
            lassign [dict get $layouts placed] old_x old_y
            lassign [$inst getLocation] new_x new_y
            dict lappend fixed $new_y [list $new_x [expr {$new_x + $width}] $name]
            if {$new_x != $old_x || $new_y != $old_y} {
                incr moved
                incr distance [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}]
            }
        }
    }
    foreach name [dict keys $trunk_cells] {
        [$block findInst $name] setPlacementStatus FIRM
    }
    detailed_placement

    set left 0
    dict for {name iterms} $checked_pins {
        incr left [short_of_tracks $iterms]
    }
    puts [format "clock tree: %d of %d trunk cells short of %d tracks on %s, %d delay chains abutted, %d cells moved by %.2f um on average, %d left" \
        $short [dict size $trunk_cells] $clock_strap_tracks [join $clock_layers " or "] $chains $moved \
        [expr {$moved ? $distance / double($moved) / $dbu : 0.0}] $left]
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

repair_hold $hold_margin 80

legalize_tree $block
check_placement -verbose
if {[info exists clock_strap_tracks]} {
    set left 0
    dict for {name iterms} $checked_pins {
        incr left [short_of_tracks $iterms]
    }
    puts "clock tree: $left trunk cells short of $clock_strap_tracks tracks after repair"
}

# Cells are mirrored in a session of their own (tree_mirror.tcl)
write_db $out/4_1_tree.odb
