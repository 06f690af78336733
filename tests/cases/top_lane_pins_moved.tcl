# ============================================================================
# top_lane_pins_moved.tcl : top lane pins reversed, squeezed and off M6
# ============================================================================

# Reads CASE_SOURCE and writes CASE_OUT, on which check_floorplan.tcl must
# fail three ways: the west M6 pins run from lane 7 at the south end to
# lane 0, the west M4 pins are squeezed into the south half of their span,
# and the completion pins on M6 move to M4 at the same height.
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_box {bterm} {
    return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

proc move_pin {bterm layer y} {
    global dbu
    set box [pin_box $bterm]
    set technology_layer [[ord::get_db_tech] findLayer $layer]
    set width  [$technology_layer getWidth]
    set length [$box getDX]
    place_pin -pin_name [$bterm getName] -layer $layer \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {$y / double($dbu)}]] \
        -pin_size [list [expr {$length / double($dbu)}] [expr {$width / double($dbu)}]]
}

# Pins of each group and layer, with their centres
set groups {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match cpl_* $name]} {
        set group east
    } elseif {[string match req_* $name] || [string match rsp_* $name]} {
        set group west
    } else {
        continue
    }
    set box [pin_box $bterm]
    dict lappend groups $group/[[$box getTechLayer] getName] \
        [list $bterm [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# West M6 reversed
set pins [dict get $groups west/M6]
set low  [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
set high [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]]
foreach pin $pins {
    lassign $pin bterm y
    move_pin $bterm M6 [expr {$low + $high - $y}]
}

# West M4 squeezed, every pin kept on an M4 track
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] origin count step
set pins [dict get $groups west/M4]
set low  [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
foreach pin $pins {
    lassign $pin bterm y
    move_pin $bterm M4 [expr {$low + $step * (($y - $low) / (2 * $step))}]
}

# East M6 onto M4
foreach pin [dict get $groups east/M6] {
    lassign $pin bterm y
    move_pin $bterm M4 [expr {$origin + $step * (($y - $origin) / $step)}]
}

puts "moved [llength [dict get $groups west/M6]] west M6, [llength [dict get $groups west/M4]] west M4\
    and [llength [dict get $groups east/M6]] east M6 pins"
write_db $::env(CASE_OUT)
