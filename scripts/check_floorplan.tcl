# ============================================================================
# check_floorplan.tcl : floorplan, scan and layer targets of placement
# ============================================================================

set design $::env(DESIGN)
source flow/platform.tcl
source flow/$design.tcl
read_db $::env(CHECK_DB)

# ============================================================================
# Targets
# ============================================================================

set targets {
    elm_slice {
        die           {113.94 95.31}
        aspect        1.2
        utilization   0.52
        ceiling       0.70
        clock_layers  {M5 M6}
        chains        2
        m6_reserved   0.3333
        macro_faces   inward
        sides         {lk_* top res_* top su_* top sd_* top stall top
                       core_clk top ring_clk top core_rst_n top ring_rst_n top
                       scan_* top test_mode top ring_in_* left ring_out_* right}
    }
    birzai_elm {
        die           {503.77 287.82}
        aspect        1.75
        utilization   0.0
        ceiling       0.80
        clock_layers  {M6 M7}
        chains        8
        m6_reserved   0.0
        macro_faces   spine
        sides         {req_* left rsp_* left cpl_* right upd_* bottom ring_* bottom
                       core_clk bottom ring_clk bottom core_rst_n bottom ring_rst_n bottom
                       scan_* bottom test_mode bottom}
        spine         {101.31 186.52}
        min_span      84.0
        lane_pins     {
            {req_* rsp_*} {edge left  layers {M4 300 M6 300} lanes 8
                           lane_bits {req_data 48 rsp_data 24}}
            {cpl_*}       {edge right layers {M4 34 M6 34} lanes 4
                           lane_bits {cpl_data 16}}
        }
        middle_pin    {core_clk M5 0.048}
    }
}
set target [dict get $targets $design]

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set misses {}

proc um {value} {
    global dbu
    return [format %.2f [expr {$value / double($dbu)}]]
}

# ============================================================================
# Outline and utilization
# ============================================================================

set cell_area  0
set macro_area 0
set macros     {}
set cells      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {double([$core dx]) * [$core dy]}]
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
set aspect      [expr {double([$core dx]) / [$core dy]}]

if {abs($aspect - [dict get $target aspect]) > 0.02 * [dict get $target aspect]} {
    lappend misses [format "core aspect %.3f, planned %.3f" $aspect [dict get $target aspect]]
}
lassign [dict get $target die] die_width die_height
if {abs([$die dx] - $die_width * $dbu) > 1 || abs([$die dy] - $die_height * $dbu) > 1} {
    lappend misses "die [um [$die dx]] x [um [$die dy]] um, frozen at $die_width x $die_height um"
}
if {$die_size ne [dict get $target die]} {
    lappend misses "flow settings: die $die_size"
}
if {$placed_utilization > [dict get $target ceiling]} {
    lappend misses [format "placed utilization %.1f%% is over %.0f%%" \
        [expr {100 * $placed_utilization}] [expr {100 * [dict get $target ceiling]}]]
}
if {$placed_utilization < [dict get $target utilization] - 0.02} {
    lappend misses [format "placed utilization %.1f%% is below the starting %.0f%%" \
        [expr {100 * $placed_utilization}] [expr {100 * [dict get $target utilization]}]]
}

# ============================================================================
# Macros
# ============================================================================

proc pin_edge {macro} {
    # Every macro pin lies on one edge of the master. Find it, then turn it
    # with the instance's orientation.
    set master [$macro getMaster]
    set sides {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [$mterm getBBox]
        if {[$box xMin] == 0} {
            dict incr sides west
        } elseif {[$box xMax] == [$master getWidth]} {
            dict incr sides east
        } elseif {[$box yMin] == 0} {
            dict incr sides south
        } elseif {[$box yMax] == [$master getHeight]} {
            dict incr sides north
        }
    }
    set edge [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
    set turned {
        R0   {west west east east south south north north}
        MY   {west east east west south south north north}
        MX   {west west east east south north north south}
        R180 {west east east west south north north south}
    }
    set orient [$macro getOrient]
    if {![dict exists $turned $orient]} {
        return ""
    }
    return [dict get [dict get $turned $orient] $edge]
}

# Cells count as legal when every one sits on a row origin
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set row_base   [[[lindex [$block getRows] 0] getBBox] yMin]
set legal 1
foreach cell $cells {
    if {([lindex [$cell getLocation] 1] - $row_base) % $row_height} {
        set legal 0
        break
    }
}

foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {[$macro getOrient] ni {R0 R180 MX MY}} {
        lappend misses "macro $name is turned [$macro getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend misses "macro $name is outside the core"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend misses "macros $name and [$other getName] overlap"
        }
    }

    # Pin edges: in a slice the end RAMs face inward, at the top every slice
    # faces the spine.
    set edge [pin_edge $macro]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[dict get $target macro_faces] eq "inward" && abs($centre_x - [$die xCenter]) > [$die dx] / 4} {
        set wanted [expr {$centre_x < [$die xCenter] ? "east" : "west"}]
        if {$edge ne $wanted} {
            lappend misses "macro $name has its pins to the $edge, not inward"
        }
    }
    if {[dict get $target macro_faces] eq "spine"} {
        set wanted [expr {$centre_y < [$die yCenter] ? "north" : "south"}]
        if {[$macro getOrient] ne [expr {$wanted eq "north" ? "R0" : "R180"}]} {
            lappend misses "macro $name does not face the spine"
        }
    }

    # Keep-out: no row inside the halo, and once the cells are legal, no cell
    set halo [expr {int($macro_halo * $dbu) - 1}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
            lappend misses "row [$row getName] reaches into the halo of $name"
            break
        }
    }
    if {!$legal} continue
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell_box xMax] &&
            [$cell_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell_box yMax]} {
            lappend misses "cell [$cell getName] is inside the halo of $name"
            break
        }
    }
}

# ============================================================================
# Pins
# ============================================================================

set covered {}
foreach {patterns placement} $pin_groups {
    lassign $placement edge from to
    set length [expr {$edge in {top bottom} ? [$die dx] : [$die dy]}]
    set layer  [expr {$edge in {top bottom} ? $long_edge_layer : $short_edge_layer}]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[dict exists $covered $name]} continue
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} continue
        dict set covered $name 1
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend misses "pin $name is not placed"
            continue
        }
        foreach box [[lindex $pins 0] getBoxes] {
            set pin_layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        switch $edge {
            top    { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along $x }
            bottom { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along $x }
            left   { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along $y }
            right  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along $y }
        }
        if {!$on_edge || $along < $from * $length - 1 || $along > $to * $length + 1} {
            lappend misses "pin $name at ([um $x], [um $y]) is not in its place on the $edge edge"
        } elseif {$pin_layer ne $layer} {
            lappend misses "pin $name is on $pin_layer, not $layer"
        }
    }
}

# Pins that the floorplan script places itself
if {[info exists lane_pin_groups]} {
    foreach {patterns placement} $lane_pin_groups {
        foreach bterm [$block getBTerms] {
            foreach pattern $patterns {
                if {[string match $pattern [$bterm getName]]} {
                    dict set covered [$bterm getName] 1
                }
            }
        }
    }
}
if {[info exists centre_pins]} {
    foreach name $centre_pins {
        dict set covered $name 1
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $covered $name]} {
        lappend misses "pin $name belongs to no pin group"
    }
    set wanted ""
    foreach {pattern edge} [dict get $target sides] {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set found [expr {[$box yMax] == [$die yMax] ? "top" : [$box yMin] == [$die yMin] ? "bottom" :
                     [$box xMin] == [$die xMin] ? "left" : "right"}]
    if {$wanted ne $found} {
        lappend misses "pin $name is on the $found edge, planned $wanted"
    }
}

# ============================================================================
# Lane pins
# ============================================================================

# Count, spread and lane order on each layer. Bit b of a bus is in lane
# b / (bits per lane), and a bus without lane_bits has one bit a lane.
if {[dict exists $target lane_pins]} {
    lassign [dict get $target spine] spine_low spine_high
    set min_span [dict get $target min_span]
    foreach {patterns plan} [dict get $target lane_pins] {
        set edge  [dict get $plan edge]
        set lanes [dict get $plan lanes]
        set found {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            set matched 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set matched 1
                }
            }
            if {!$matched || ![llength [$bterm getBPins]]} continue
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set along [expr {$edge in {top bottom} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
            set bus $name
            set bit 0
            regexp {^(.+)\[(\d+)\]$} $name -> bus bit
            set lane_bits [expr {[dict exists $plan lane_bits $bus] ? [dict get $plan lane_bits $bus] : 1}]
            dict lappend found [[$box getTechLayer] getName] \
                [list [expr {$along / 2.0 / $dbu}] [expr {$bit / $lane_bits}] $name]
        }

        dict for {layer pins} $found {
            if {![dict exists $plan layers $layer]} {
                lappend misses "[llength $pins] pins of $patterns on $layer, planned on [dict keys [dict get $plan layers]]"
            }
        }
        dict for {layer count} [dict get $plan layers] {
            set pins {}
            if {[dict exists $found $layer]} {
                set pins [lsort -real -index 0 [dict get $found $layer]]
            }
            if {[llength $pins] != $count} {
                lappend misses "[llength $pins] pins of $patterns on $layer, planned $count"
            }
            if {![llength $pins]} continue

            set low  [lindex $pins 0 0]
            set high [lindex $pins end 0]
            if {$low < $spine_low || $high > $spine_high} {
                lappend misses [format "pins of %s on %s reach %.2f to %.2f um, outside the spine %.2f to %.2f um" \
                    $patterns $layer $low $high $spine_low $spine_high]
            }
            if {$high - $low < $min_span} {
                lappend misses [format "pins of %s on %s span %.2f um, planned at least %.2f um" \
                    $patterns $layer [expr {$high - $low}] $min_span]
            }

            set lane  0
            set seen  {}
            set order "in order"
            foreach pin $pins {
                lassign $pin along pin_lane name
                dict set seen $pin_lane 1
                if {$pin_lane < $lane && $order eq "in order"} {
                    set order "out of order"
                    lappend misses [format "pin %s of lane %d on %s at %.2f um follows lane %d" \
                        $name $pin_lane $layer $along $lane]
                }
                set lane [expr {max($lane, $pin_lane)}]
            }
            if {[dict size $seen] != $lanes} {
                lappend misses "pins of $patterns on $layer hold [dict size $seen] lanes, planned $lanes"
            }
            puts [format "lane pins %s on %s: %d pins, %.2f to %.2f um, %d lanes %s" \
                $patterns $layer [llength $pins] $low $high [dict size $seen] $order]
        }
    }
}

# Clock pin at the middle of the south edge
if {[dict exists $target middle_pin]} {
    lassign [dict get $target middle_pin] name layer tolerance
    set bterm [$block findBTerm $name]
    set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x     [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[[$box getTechLayer] getName] ne $layer || [$box yMin] != [$die yMin] ||
        abs($x - [$die xCenter]) > $tolerance * $dbu} {
        lappend misses "pin $name at [um $x] um on [[$box getTechLayer] getName], planned on $layer\
            within $tolerance um of the middle of the south edge ([um [$die xCenter]] um)"
    }
    puts "middle pin $name: [um $x] um on [[$box getTechLayer] getName]"
}

# ============================================================================
# Scan chains
# ============================================================================

# Each chain is followed from its scan input through SI pins, lockup
# latches, hardened blocks' chains and the buffers that repair put on the
# way, to its scan output.
proc next_on_chain {net chain} {
    set queue [list $net]
    for {set step 0} {$step < [llength $queue] && $step < 500} {incr step} {
        set net [lindex $queue $step]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                return [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            set pin  [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SI"} {
                return [list flop $inst]
            }
            if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
                return [list latch $inst]
            }
            if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> block_chain]} {
                return [list block [$inst findITerm "scan_out\[$block_chain\]"]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return {}
}

set on_chain {}
set chain_count 0
for {set chain 0} {$chain < 64} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} break
    set net [$port getNet]
    set length 0
    set block_chains 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length < 100000} {
        lassign [next_on_chain $net $chain] kind object
        if {$kind eq "port"} {
            set ended 1
            break
        } elseif {$kind eq "flop"} {
            dict set on_chain [$object getName] $chain
            incr length
            set last $object
            set net [[$object findITerm QN] getNet]
        } elseif {$kind eq "latch"} {
            if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
                lappend misses "chain $chain meets a lockup latch after [$last getName]"
            }
            set net [[$object findITerm Q] getNet]
        } elseif {$kind eq "block"} {
            incr block_chains
            set net [$object getNet]
        } else {
            break
        }
    }
    if {!$ended} {
        lappend misses "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
        lappend misses "chain $chain ends on synchronizer stage [$last getName]"
    }
    if {$length > 0} {
        incr chain_count
    }
    puts "chain $chain: $length flops and $block_chains block chains"
}
if {$chain_count != [dict get $target chains] || $scan_chains != [dict get $target chains]} {
    lappend misses "$chain_count scan chains, $scan_chains in the settings, planned [dict get $target chains]"
}
set plain 0
set loose 0
foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match DFF* $master]} {
        incr plain
    }
    if {[string match SDFH* $master] && ![dict exists $on_chain [$cell getName]]} {
        incr loose
    }
}
if {$plain} {
    lappend misses "$plain flops without scan"
}
if {$loose} {
    lappend misses "$loose scan flops on no chain"
}

# ============================================================================
# Layers
# ============================================================================

# The settings against the specification's top routing layer
set limits [open signoff/$design.limits.toml]
regexp {top_layer\s*=\s*"(M\d)"} [read $limits] -> top_layer
close $limits
set layer_number [dict create]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set layer_number [$layer getName] [$layer getRoutingLevel]
    }
}
set limit_level [dict get $layer_number $top_layer]
foreach layer [concat $signal_layers $clock_layers] {
    if {[dict get $layer_number $layer] > $limit_level} {
        lappend misses "flow setting uses $layer above $top_layer"
    }
}
if {$clock_layers ne [dict get $target clock_layers]} {
    lappend misses "clock layers $clock_layers, planned [dict get $target clock_layers]"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [dict get $layer_number [[$box getTechLayer] getName]]
            if {[$bterm getSigType] ni {POWER GROUND} && $level > $limit_level} {
                lappend misses "pin [$bterm getName] is above $top_layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[dict get $layer_number [[$shape getTechLayer] getName]] > $limit_level} {
            lappend misses "net [$net getName] is routed above $top_layer"
            break
        }
    }
}

# Reserved M6 tracks
if {[dict get $target m6_reserved] > 0} {
    set reserved 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6"} {
            incr reserved [$box getDY]
        }
    }
    set share [expr {double($reserved) / [$die dy]}]
    if {abs($share - [dict get $target m6_reserved]) > 0.02} {
        lappend misses [format "M6 reservation %.1f%% of the height, planned %.1f%%" \
            [expr {100 * $share}] [expr {100 * [dict get $target m6_reserved]}]]
    }
}

# ============================================================================
# Verdict
# ============================================================================

puts [format "utilization %.1f%%, core %s x %s um, %d macros, %d scan chains" \
    [expr {100 * $placed_utilization}] [um [$core dx]] [um [$core dy]] [llength $macros] $chain_count]
if {[llength $misses]} {
    foreach miss $misses {
        puts "MISS: $miss"
    }
    puts "check_floorplan: [llength $misses] misses"
    exit 1
}
puts "check_floorplan: all targets held"
