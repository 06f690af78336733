# ============================================================================
# views.tcl : abstract and timing view of a level, one corner
# ============================================================================

# One corner per session, because with several loaded every view takes the
# slow corner's clock-to-output. The clock ports carry no driving cell here,
# since the model would add its delay to every arc.
set ::flow_corner      $::env(VIEW_CORNER)
set ::timing_views     1
set ::clock_tree_built 1
source flow/open.tcl
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# CI writes estimate views from the placed slice, so that the top's netlist
# can be made without a routed slice.
set view_source 6_final
if {[info exists ::env(VIEW_SOURCE)] && $::env(VIEW_SOURCE) ne ""} {
    set view_source $::env(VIEW_SOURCE)
}
read_db $out/$view_source.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $out/views

# ============================================================================
# Boundary figures
# ============================================================================

# Figures in ps, keyed as the model's arcs: setup and hold of each input
# against its clock pin, arrival of each output after the clock edge, and
# the earliest and latest clock arrival at the registers of a clock pin.
# The clock arrival counts the insertion inside hardened blocks, which at the
# top is the slices' own tree.
proc boundary_figures {} {
    set figures {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach transition {rise fall} {
            foreach {check delay} {setup max hold min} {
                foreach end [find_timing_paths -${transition}_from $port -path_delay $delay] {
                    set data   [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                    set clock  [$end target_clk_delay]
                    set figure [expr {($check eq "setup" ? $data - $clock : $clock - $data) + [$end margin]}]
                    dict set figures [list $check $name $transition] [expr {$figure * 1e12}]
                }
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach transition {rise fall} {
            foreach {check delay} {late max early min} {
                foreach end [find_timing_paths -${transition}_to $port -path_delay $delay] {
                    dict set figures [list $check $name $transition] [expr {[$end data_arrival_time] * 1e12}]
                }
            }
        }
    }

    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -digits 5
    set report [sta::redirect_string_end]
    foreach line [split $report \n] {
        if {[regexp {^Clock (\S+)} $line -> clock]} {
            set pins [lmap pin [get_property [get_clocks $clock] sources] {get_full_name $pin}]
        } elseif {[regexp {^(rise|fall) -> } $line -> edge]} {
            continue
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
            foreach pin $pins {
                dict set figures [list min_clock_tree_path $pin $edge] $early
                dict set figures [list max_clock_tree_path $pin $edge] $late
            }
        }
    }
    return $figures
}

# Adds a shift to every delay or constraint value of one timing group, by
# transition. Transition tables are kept.
proc shift_tables {lines shifts} {
    set tables {cell_rise rise rise_constraint rise cell_fall fall fall_constraint fall}
    set result {}
    set transition ""
    foreach line $lines {
        if {[regexp {^\s*(\w+)\(.*\{$} $line -> table]} {
            set transition [expr {[dict exists $tables $table] ? [dict get $tables $table] : ""}]
        }
        if {$transition ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
            set shifted [lmap value [split $values ,] {format %.5f [expr {$value + [dict get $shifts $transition]}]}]
            set line "$head[join $shifted ,]$tail"
        }
        lappend result $line
    }
    return $result
}

# Sets every delay value of one timing group, by transition
proc set_tables {lines values} {
    set tables {cell_rise rise cell_fall fall}
    set result {}
    set transition ""
    foreach line $lines {
        if {[regexp {^\s*(\w+)\(.*\{$} $line -> table]} {
            set transition [expr {[dict exists $tables $table] ? [dict get $tables $table] : ""}]
        }
        if {$transition ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head entries tail]} {
            set value [format %.5f [dict get $values $transition]]
            set line "$head[join [lmap entry [split $entries ,] {set value}] ,]$tail"
        }
        lappend result $line
    }
    return $result
}

# ============================================================================
# Timing view
# ============================================================================

if {$view_source eq "6_final"} {
    read_spef $out/6_final.spef
    read_constraints $sdc_func
} else {
    read_constraints $sdc_func
    estimate_parasitics -placement
}

# The model writer leaves out set_timing_derate, so the figures are taken
# with and without the grade derates, and each arc is shifted below by the
# difference at the SDC's conditions.
set derated [boundary_figures]
unset_timing_derate
set without_derates [boundary_figures]

# The writer counts the SDC's output load on top of its own table index,
# so the load is taken off. A load set after the parasitics is timed with
# the old one until they are read again.
set_load 0 [all_outputs]
if {$view_source eq "6_final"} {
    read_spef $out/6_final.spef
} else {
    estimate_parasitics -placement
}
set written $out/views/${top_module}_$::flow_corner.written.lib
write_timing_model -library_name ${top_module}_$::flow_corner -cell_name $top_module $written

set channel [open $written]
set lines [split [read -nonewline $channel] \n]
close $channel

# Derated arcs
set model {}
set group {}
foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> port
    if {![llength $group]} {
        if {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
            set group [list $line]
        } else {
            lappend model $line
        }
        continue
    }
    lappend group $line
    if {$line ne "$indent\}"} continue

    regexp {timing_type : (\w+);} [join $group \n] -> type
    switch -glob -- $type {
        setup_*           { set check setup }
        hold_*            { set check hold }
        *_edge            { set check late }
        *_clock_tree_path { set check $type }
        default           { error "views: timing type $type of $port not handled" }
    }
    set shifts {}
    set values {}
    foreach transition {rise fall} {
        set key [list $check $port $transition]
        if {![dict exists $derated $key] || ![dict exists $without_derates $key]} {
            error "views: no layout figure for the $check arc of $port, $transition"
        }
        dict set shifts $transition [expr {[dict get $derated $key] - [dict get $without_derates $key]}]
        dict set values $transition [dict get $derated $key]
    }

    # The writer's clock tree figures leave out the insertion inside a
    # hardened block, and at the top put the latest arrival below the
    # earliest, so they take the session's derated figures instead.
    if {[string match *_clock_tree_path $check]} {
        lappend model {*}[set_tables $group $values]
    } else {
        lappend model {*}[shift_tables $group $shifts]
    }

    # The writer gives an output only its latest arc. The early arc is a
    # copy moved to the derated earliest arrival. OpenSTA merges a second
    # arc of the same pins and type into the first unless a condition
    # parts them, and sdf_cond does so without disabling either, so late
    # paths take the later arc and early paths the earlier one.
    if {$check eq "late"} {
        set shifts {}
        foreach transition {rise fall} {
            set key [list early $port $transition]
            if {![dict exists $derated $key]} {
                error "views: no earliest arrival at $port, $transition"
            }
            dict set shifts $transition [expr {[dict get $derated $key] - [dict get $without_derates [list late $port $transition]]}]
        }
        lappend model {*}[shift_tables [linsert $group 1 "$indent  sdf_cond : \"early\";"] $shifts]
    }
    set group {}
}

set channel [open $out/views/${top_module}_$::flow_corner.lib w]
puts $channel [join $model \n]
close $channel
file delete $written

# ============================================================================
# Abstract
# ============================================================================

if {$::flow_corner eq "slow"} {
    # Fill of every flavour, as the final stage placed it
    set fill_cells {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
                lappend fill_cells [$master getName]
            }
        }
    }
    write_verilog -remove_cells [concat $fill_cells $tap_master] $out/views/$top_module.v
    if {$view_source eq "6_final"} {
        file copy -force $out/6_final.spef $out/views/$top_module.spef
    }

    write_abstract_lef -bloat_occupied_layers $out/views/$top_module.lef
}

# Only the slice keeps M6 bands for the level above, as M6 blockages. A
# level without them keeps the abstract as written.
set m6_bands 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq [[ord::get_db_tech] findLayer M6]} {
        incr m6_bands
    }
}

if {$::flow_corner eq "slow" && $m6_bands} {
    # The abstract blocks every layer up to M6 over the whole slice. M6 is
    # then opened in the reserved bands and along the supply straps, so the
    # top routes over the slice on M6 in the bands and reaches the straps
    # from M7.
    set die [$block getDieArea]
    set m6  [[ord::get_db_tech] findLayer M6]
    set clearance [$m6 getSpacing]
    set open_spans {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m6} {
            lappend open_spans [list [$box yMin] [$box yMax]]
        }
    }
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $m6} continue
                lappend open_spans [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
            }
        }
    }

    set rects {}
    set y [$die yMin]
    foreach span [lsort -integer -index 0 $open_spans] {
        lassign $span low high
        if {$low - $y >= [$m6 getPitch]} {
            lappend rects [list [$die xMin] $y [$die xMax] $low]
        }
        set y [expr {max($y, $high)}]
    }
    if {$y < [$die yMax]} {
        lappend rects [list [$die xMin] $y [$die xMax] [$die yMax]]
    }
    set die_rect {}
    foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        append die_rect " [expr {$value / double($dbu)}]"
    }
    set obstruction "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5} {
        append obstruction "    LAYER $layer ;\n      RECT$die_rect ;\n"
    }
    append obstruction "    LAYER M6 ;\n"
    foreach rect $rects {
        append obstruction "      RECT"
        foreach value $rect {
            append obstruction " [expr {$value / double($dbu)}]"
        }
        append obstruction " ;\n"
    }
    append obstruction "  END\n"

    set channel [open $out/views/$top_module.lef]
    set text [read $channel]
    close $channel
    if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text]} {
        error "views: no M6 obstruction in the abstract"
    }
    set channel [open $out/views/$top_module.lef w]
    puts -nonewline $channel $text
    close $channel
}
