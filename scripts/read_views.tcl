# ============================================================================
# read_views.tcl : hand-off views of a level read back
# ============================================================================

source scripts/check_session.tcl

set design $::env(DESIGN)
set part   $::env(PART)
set views  build/$design/views
set misses {}

# Netlist ports, one name per bit
proc netlist_ports {netlist} {
    set ports {}
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*(input|output)\s*(?:\[([0-9]+):([0-9]+)\])?\s*(\w+)\s*;} $line -> direction high low name]} {
            continue
        }
        if {$high eq ""} {
            lappend ports $name
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend ports "$name\[$bit\]"
            }
        }
    }
    close $channel
    return $ports
}

# Physical libraries of a level: the kit, the RAMs and, at the top, the
# slice's abstract
proc read_libraries {design} {
    global tech_lef cell_lefs ram_lefs
    foreach lef [concat [list $tech_lef] $cell_lefs $ram_lefs] {
        read_lef $lef
    }
    if {$design eq "birzai_elm"} {
        read_lef build/elm_slice/views/elm_slice.lef
    }
}

# ============================================================================
# Abstract and timing models
# ============================================================================

if {$part eq "abstract"} {
    set tag "read_views $design abstract"
    read_libraries $design
    read_lef $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set width  [$master getWidth]
    set height [$master getHeight]

    # Pins by group, edge and layer, with their span along the edge
    set groups {}
    set signal_pins {}
    set supply_pins {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supply_pins $name
        } else {
            lappend signal_pins $name
        }
        regsub {\[[0-9]+\]$} $name {} group
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {[$box xMin] == 0} {
                    set edge west
                    set along [$box yMin]
                } elseif {[$box xMax] == $width} {
                    set edge east
                    set along [$box yMin]
                } elseif {[$box yMin] == 0} {
                    set edge south
                    set along [$box xMin]
                } elseif {[$box yMax] == $height} {
                    set edge north
                    set along [$box xMin]
                } else {
                    set edge inside
                    set along [$box yMin]
                }
                set key [list $group $edge $layer]
                if {[dict exists $groups $key]} {
                    lassign [dict get $groups $key] count low high pins
                    if {$name ni $pins} {
                        lappend pins $name
                    }
                    dict set groups $key [list [incr count] [expr {min($low, $along)}] [expr {max($high, $along)}] $pins]
                } else {
                    dict set groups $key [list 1 $along $along [list $name]]
                }
            }
        }
    }
    foreach key [lsort [dict keys $groups]] {
        lassign $key group edge layer
        lassign [dict get $groups $key] shapes low high pins
        if {$edge eq "inside"} {
            puts [format "  %-16s %-6s %-3s %4d shapes" $group $edge $layer $shapes]
        } else {
            puts [format "  %-16s %-6s %-3s %4d pins  %8.2f to %8.2f um" $group $edge $layer \
                [llength $pins] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
        }
    }

    set obstructed {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] ni $obstructed} {
            lappend obstructed [$layer getName]
        }
    }

    # The netlist and every timing model must have the abstract's pins
    set ports [netlist_ports $views/$design.v]
    foreach name $ports {
        if {$name ni $signal_pins} {
            lappend misses "netlist port $name not in the abstract"
        }
    }
    foreach name $signal_pins {
        if {$name ni $ports} {
            lappend misses "abstract pin $name not in the netlist"
        }
    }
    foreach corner {slow typical fast} {
        set library ${design}_$corner
        read_liberty $views/$library.lib
        set lib_pins {}
        foreach pin [get_lib_pins $library/$design/*] {
            set name [get_name $pin]
            if {![string match {*\[*} $name] && [llength [get_lib_pins -quiet "$library/$design/$name\[*\]"]]} {
                continue
            }
            lappend lib_pins $name
        }
        foreach name [concat $signal_pins $supply_pins] {
            if {$name ni $lib_pins} {
                lappend misses "abstract pin $name not in $library"
            }
        }
        foreach name $lib_pins {
            if {$name ni $signal_pins && $name ni $supply_pins} {
                lappend misses "$library pin $name not in the abstract"
            }
        }
    }

    puts [format "%s: %.3f x %.3f um, %d signal pins, supply pins %s, obstructions on %s" $tag \
        [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
        [llength $signal_pins] [lsort -unique $supply_pins] [join $obstructed]]
}

# ============================================================================
# Netlist, parasitics and constraints at one corner
# ============================================================================

if {$part eq "timing"} {
    set corner $::env(CORNER)
    set mode   $::env(MODE)
    set tag    "read_views $design $mode $corner"

    # The SDC reads the corner as the flow names it
    set ::flow_corner      $corner
    set ::clock_tree_built 1
    foreach name {SIGNOFF_ROLE SIGNOFF_CORNER} {
        unset -nocomplain ::env($name)
    }

    if {[catch {
        read_libraries $design
        foreach lib [corner_libs $corner] {
            read_liberty $lib
        }
        if {$design eq "birzai_elm"} {
            read_liberty build/elm_slice/views/elm_slice_$corner.lib
        }
        read_verilog $views/$design.v
        link_design $design
        read_spef $views/${design}_$corner.spef
    } message]} {
        puts "$tag: FAIL, $message"
        exit 1
    }
    if {[catch {unannotated_drivers} missing]} {
        puts "$tag: FAIL, $missing"
        exit 1
    }
    if {[llength $missing]} {
        lappend misses "[llength $missing] drivers without parasitics ([lindex $missing 0] first)"
    }

    # A name in the SDC that matches nothing is only a warning to OpenSTA
    set sdc $views/${design}_$mode.sdc
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        lappend misses "$sdc: $message"
    }
    foreach line [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $log] {
        lappend misses "$sdc: $line"
    }

    sta::redirect_string_begin
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set slack [sta::redirect_string_end]
    regexp {worst slack max (-?[0-9.]+)} $slack -> setup
    regexp {worst slack min (-?[0-9.]+)} $slack -> hold
    puts [format "%s: %d instances, %d nets with parasitics from %s, %d clocks, worst setup %s ps, hold %s ps" \
        $tag [llength [get_cells *]] [llength [get_nets *]] [file tail $views/${design}_$corner.spef] \
        [llength [all_clocks]] $setup $hold]
}

if {[llength $misses]} {
    puts "$tag: FAIL, [join [lrange $misses 0 9] {, }][expr {[llength $misses] > 10 ? ", [llength $misses] in all" : ""}]"
    exit 1
}
puts "$tag: pass"
