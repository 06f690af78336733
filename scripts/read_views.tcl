# ============================================================================
# read_views.tcl : hand-off views of a level read back
# ============================================================================

source scripts/check_session.tcl

# The views are read from VIEWS_DIR, which holds a copy of each level's
# views folder under the level's name, so that nothing of the checkout but
# the kit's file list is read. The session works inside that folder.
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "birzai_elm"}]
set part   $::env(PART)
set misses {}
cd $::env(VIEWS_DIR)
set views  $design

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
        read_lef elm_slice/elm_slice.lef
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

# Names in an SDC that match nothing are only warnings to OpenSTA
proc read_quietly {sdc} {
    global misses
    if {![file exists $sdc]} {
        lappend misses "no $sdc"
        return
    }
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    foreach line [regexp -all -inline -line {^\s*(?:source|read_sdc|include)\s.*$} $text] {
        lappend misses "$sdc reads another file: $line"
    }
    set openroad [expr {[info commands utl::teeStringBegin] ne ""}]
    if {$openroad} {
        utl::teeStringBegin
    } else {
        sta::redirect_string_begin
    }
    set failed [catch {read_sdc $sdc} message]
    set log [expr {$openroad ? [utl::teeStringEnd] : [sta::redirect_string_end]}]
    if {$failed} {
        lappend misses "$sdc: $message"
    }
    foreach line [regexp -all -inline -line {^(?:\[WARNING STA-\d+\]|Warning \d+:).*not found.*$} $log] {
        lappend misses "$sdc: $line"
    }
}

proc worst_slack {} {
    sta::redirect_string_begin
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set text [sta::redirect_string_end]
    regexp {worst slack max (-?[0-9.]+)} $text -> setup
    regexp {worst slack min (-?[0-9.]+)} $text -> hold
    return [list $setup $hold]
}

# The corner reaches grade.tcl as an integrator gives it
proc set_corner {corner} {
    foreach name {SIGNOFF_ROLE SIGNOFF_CORNER} {
        unset -nocomplain ::env($name)
    }
    set ::env(FLOW_CORNER) $corner
}

if {$part eq "timing"} {
    set corner $::env(CORNER)
    set mode   $::env(MODE)
    set tag    "read_views $design $mode $corner"
    set_corner $corner

    if {[catch {
        read_libraries $design
        foreach lib [corner_libs $corner] {
            read_liberty $lib
        }
        if {$design eq "birzai_elm"} {
            read_liberty elm_slice/elm_slice_$corner.lib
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

    # The generated SDC, then the grade set-up, as the SDC's header asks.
    # The header also gives the slack that the flow's session read, which
    # this reading must repeat.
    set sdc $views/${design}_${mode}_$corner.sdc
    read_quietly $sdc
    source $views/grade.tcl
    lassign [worst_slack] setup hold
    set expected ""
    if {[file exists $sdc]} {
        set channel [open $sdc]
        set header [read $channel 4000]
        close $channel
        regexp {worst setup slack is (-?[0-9.]+) ps\s+#\s+and the worst hold slack (-?[0-9.]+) ps} $header -> flow_setup flow_hold
    }
    if {![info exists flow_setup]} {
        lappend misses "$sdc gives no slack of the flow's session"
    } else {
        foreach check {setup hold} {
            set read [set $check]
            set flow [set flow_$check]
            if {![string is double -strict $read] || abs($read - $flow) > 0.15} {
                lappend misses "worst $check $read ps against $flow ps in the flow's session"
            }
        }
        set expected ", flow's session $flow_setup and $flow_hold ps"
    }
    puts [format "%s: %d instances, %d nets with parasitics from %s, %d clocks, worst setup %s ps, hold %s ps%s" \
        $tag [llength [get_cells *]] [llength [get_nets *]] [file tail $views/${design}_$corner.spef] \
        [llength [all_clocks]] $setup $hold $expected]
}

# ============================================================================
# Flat run of the top
# ============================================================================

# Both levels' netlists, each slice copy with the slice's SPEF, the top's
# SDC and the slices' exceptions, then the grade set-up
if {$part eq "flat"} {
    set corner $::env(CORNER)
    set mode   $::env(MODE)
    set tag    "read_views flat $mode $corner"
    set_corner $corner

    if {[catch {
        foreach lib [corner_libs $corner] {
            read_liberty $lib
        }
        read_verilog elm_slice/elm_slice.v
        read_verilog birzai_elm/birzai_elm.v
        link_design birzai_elm
        set slices [get_cells -filter "ref_name == elm_slice"]
        read_parasitics birzai_elm/birzai_elm_$corner.spef
        foreach slice $slices {
            read_parasitics elm_slice/elm_slice_$corner.spef -path [get_full_name $slice]
        }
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

    read_quietly birzai_elm/birzai_elm_${mode}_$corner.sdc
    read_quietly birzai_elm/birzai_elm_flat_$mode.sdc
    source birzai_elm/grade.tcl
    lassign [worst_slack] setup hold
    puts [format "%s: %d slice copies, %d instances, worst setup %s ps, hold %s ps" \
        $tag [llength $slices] [llength [get_cells -hierarchical *]] $setup $hold]
}

if {[llength $misses]} {
    puts "$tag: FAIL, [join [lrange $misses 0 9] {, }][expr {[llength $misses] > 10 ? ", [llength $misses] in all" : ""}]"
    exit 1
}
puts "$tag: pass"
