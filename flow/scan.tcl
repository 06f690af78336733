# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# ============================================================================
# Helpers
# ============================================================================

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# The port that clocks a flop, found by walking up through clock gates and
# buffers. The flow runs before the clock tree, so the walk is short.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# The loads that a net reaches through buffers. The buffers, which timing
# repair may have put on the net, are removed on the way.
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                lappend loads {*}[loads_through_buffers $output]
                if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
                    odb::dbNet_destroy $output
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# ============================================================================
# Swap
# ============================================================================

# Every plain flop becomes the scan flop of the same drive and flavour. The
# instance keeps its name, so constraints and equivalence still find it.
proc scan_swap {block scan_enable} {
    set db [ord::get_db]
    set enable_net [port_net $block $scan_enable]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set inst_name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

# ============================================================================
# Stitching
# ============================================================================

# Flops in snake order: strips of the given height from north to south,
# alternately west to east and east to west.
proc snake_order {flops strip} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {-int($y / $strip)}]
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# A chain or segment must not end on the first stage of a synchronizer,
# because its output would then feed a second, unsynchronized load.
proc end_clear_of {flops pattern} {
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $pattern [[lindex $flops $index] getName]]} {
            break
        }
    }
    if {$index < 0 || $index == $last} {
        return $flops
    }
    set keep [lindex $flops $index]
    return [concat [lreplace $flops $index $index] [list $keep]]
}

proc scan_stitch {block chains main_clock strip sync_pattern lockup_master buffer_master} {
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set strip_dbu [expr {int($strip * $dbu)}]

    # Flops by clock domain
    set main {}
    set other {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_source [$inst findITerm CLK]] eq $main_clock} {
            lappend main $inst
        } else {
            lappend other $inst
        }
    }

    # Where a scan output is driven by a hardened block's chain, this level's
    # flops follow it, from the block's pin to the port. Only the output port
    # is then rewired, and the block's own scan pins keep their RTL nets.
    # Chains are ranked by the position of that head, or by number.
    set heads {}
    set head_at {}
    set ranked {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set out_port [$block findBTerm scan_out\[$chain\]]
        set head_x [$die xCenter]
        set head ""
        set net [$out_port getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                set head_x [expr {([$box xMin] + [$box xMax]) / 2}]
                $out_port disconnect
                if {[string match scan_out* [$net getName]]} {
                    $net rename scan_head_$chain
                }
                set head $net
                break
            }
            if {![string match BUF* [[$inst getMaster] getName]]} break
            set upstream [[$inst findITerm A] getNet]
            $out_port disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            $out_port connect $upstream
            set net $upstream
        }
        dict set heads $chain $head
        dict set head_at $chain $head_x
        lappend ranked [list $head_x $chain]
    }
    set ranked [lsort -integer -index 0 [lsort -integer -index 1 $ranked]]

    # The main domain is cut into strips of equal count along x, one a
    # chain in rank order. The other domain's flops go as one segment into
    # the chain of the strip that holds their centre, so every chain starts
    # and ends in the main domain.
    set by_x {}
    foreach flop $main {
        lappend by_x [list [lindex [$flop getLocation] 0] $flop]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set total [expr {[llength $main] + [llength $other]}]
    set other_x 0
    set other_y 0
    foreach flop $other {
        lassign [$flop getLocation] x y
        incr other_x $x
        incr other_y $y
    }
    set other_rank 0
    if {[llength $other]} {
        set other_x [expr {$other_x / [llength $other]}]
        set other_y [expr {$other_y / [llength $other]}]
        set other_rank [expr {min($chains - 1, ($other_x - [$die xMin]) * $chains / [$die dx])}]
    }

    set groups {}
    set start 0
    for {set rank 0} {$rank < $chains} {incr rank} {
        set share [expr {($total * ($rank + 1)) / $chains - ($total * $rank) / $chains}]
        if {$rank == $other_rank} {
            set share [expr {$share - [llength $other]}]
        }
        set members {}
        foreach item [lrange $by_x $start [expr {$start + $share - 1}]] {
            lappend members [lindex $item 1]
        }
        dict set groups [lindex $ranked $rank 1] $members
        incr start $share
    }
    set other_chain [lindex $ranked $other_rank 1]

    # Each chain runs out through the half of its flops nearer its head and
    # back through the farther half, so it starts beside the block pin that
    # feeds it, or beside the scan pins in the middle of the die.
    set lockups 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [dict get $groups $chain]
        set by_distance {}
        foreach flop $members {
            set distance [expr {abs([lindex [$flop getLocation] 0] - [dict get $head_at $chain])}]
            lappend by_distance [list $distance $flop]
        }
        set outer {}
        set inner {}
        set half [expr {[llength $members] / 2}]
        foreach item [lsort -integer -decreasing -index 0 $by_distance] {
            if {[llength $outer] < $half} {
                lappend outer [lindex $item 1]
            } else {
                lappend inner [lindex $item 1]
            }
        }
        set order [concat [snake_order $inner $strip_dbu] [lreverse [snake_order $outer $strip_dbu]]]
        set segments [list $order]
        if {$chain == $other_chain && [llength $other]} {
            set split 1
            set nearest ""
            for {set index 1} {$index < [llength $order] - 1} {incr index} {
                lassign [[lindex $order $index] getLocation] x y
                set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set split $index
                }
            }
            set segments [list [lrange $order 0 [expr {$split - 1}]] \
                              [snake_order $other $strip_dbu] \
                              [lrange $order $split end]]
        }

        # Walk the chain, with a lockup latch on the launching clock at every
        # change of domain.
        set head [dict get $heads $chain]
        set previous_net [expr {$head ne "" ? $head : [port_net $block scan_in\[$chain\]]}]
        set previous_flop ""
        foreach segment $segments {
            if {![llength $segment]} continue
            set segment [end_clear_of $segment $sync_pattern]
            if {$previous_flop ne ""} {
                set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_${chain}_$lockups]
                [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
                [$latch findITerm D] connect $previous_net
                lassign [$previous_flop getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                set previous_net [output_net $latch Q]
                incr lockups
            }
            foreach flop $segment {
                [$flop findITerm SI] connect $previous_net
                set previous_net [output_net $flop QN]
                set previous_flop $flop
            }
        }

        # The scan output port leaves the tie cell that the RTL gave it and is
        # driven through a buffer from the last flop.
        set out_port [$block findBTerm scan_out\[$chain\]]
        set tied [$out_port getNet]
        $out_port disconnect
        if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
            set ties {}
            set loads 0
            foreach iterm [$tied getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend ties [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {!$loads} {
                foreach tie $ties {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $tied
            }
        }
        set out_net [odb::dbNet_create $block scan_out_net_$chain]
        $out_port connect $out_net
        set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] scan_out_buffer_$chain]
        [$buffer findITerm A] connect $previous_net
        [$buffer findITerm Y] connect $out_net
        lassign [$previous_flop getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        if {$head ne ""} {
            puts "scan: chain $chain holds [llength [join $segments]] flops after its block chain"
        } else {
            puts "scan: chain $chain holds [llength [join $segments]] flops"
        }
    }
    puts "scan: $lockups lockup latches"
}
