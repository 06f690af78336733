# ============================================================================
# check_session.tcl : corner, parasitics and mode set-up for checks
# ============================================================================

source flow/platform.tcl
catch {suppress_message STA 1212}
catch {suppress_msg 1212}

set corner_roles {SS slow TT typical FF fast}
set slice_views  build/elm_slice/views/elm_slice_%s.lib

proc check_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ============================================================================
# Inputs of each level
# ============================================================================

# The final database, sign-off's final netlist and sign-off's parasitics by
# default. For a trial on other files, SLICE_DB, SLICE_NETLIST and SLICE_SPEF
# (TOP_ at the top) name them, and %s in a SPEF name stands for the corner.
proc level_files {design corner} {
    set prefix [dict get {elm_slice SLICE birzai_elm TOP} $design]
    set database [check_env ${prefix}_DB build/$design/6_final.odb]
    set netlist  [check_env ${prefix}_NETLIST build/signoff/$design/layout/final.v]
    set spef     [format [check_env ${prefix}_SPEF build/signoff/$design/parasitics/%s.spef] $corner]
    return [list $database $netlist $spef]
}

# ============================================================================
# Timing set-up
# ============================================================================

# Cell and RAM Liberty of one corner, and the slice view at the top
proc read_corner_libs {design corner} {
    global corner_roles slice_views
    set role  [dict get $corner_roles $corner]
    set files [corner_libs $role]
    if {$design eq "birzai_elm"} {
        lappend files [format $slice_views $role]
    }
    foreach file $files {
        if {![file exists $file]} {
            error "no Liberty file $file"
        }
        read_liberty $file
    }
}

# Sign-off writes its SPEF with its own divider, so the divider is taken
# from the file and set back afterwards.
proc read_parasitics {spef args} {
    if {![file exists $spef]} {
        error "no parasitics $spef"
    }
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    read_spef {*}$args $spef
    sta::set_path_divider /
}

# Drivers of loaded nets with no parasitics or only some. Drivers with a
# floating output, such as the tree builder's dummy loads, have nothing to
# annotate.
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set expected 0
    set listed   0
    set missing  {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $name -> count]} {
            incr expected $count
            continue
        }
        if {$name eq ""} continue
        incr listed
        set pin [sta::find_pin $name]
        if {$pin ne "NULL"} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {"" NULL} || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
        }
        lappend missing $name
    }
    if {![regexp {Found \d+ unannotated drivers} $text] || $listed != $expected} {
        error "annotation report not understood ($listed drivers listed, $expected counted)"
    }
    return $missing
}

# The SDCs read the corner from the environment, as in sign-off
proc read_mode {design mode corner} {
    global corner_roles
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_ROLE)   [dict get $corner_roles $corner]
    set ::env(SIGNOFF_MODE)   $mode
    set ::clock_tree_built 1
    set sdc constraints/${design}_$mode.sdc
    if {![file exists $sdc]} {
        error "no constraints $sdc"
    }
    read_sdc $sdc
}

# ============================================================================
# Final netlists in sta
# ============================================================================

# The slice alone, or the top with every slice copy flat beneath it. Each
# copy gets the slice's own SPEF under its instance path.
proc read_levels {design corner} {
    read_corner_libs elm_slice $corner
    lassign [level_files elm_slice $corner] -> slice_netlist slice_spef
    if {![file exists $slice_netlist]} {
        error "no netlist $slice_netlist"
    }
    read_verilog $slice_netlist
    if {$design eq "elm_slice"} {
        link_design elm_slice
        read_parasitics $slice_spef
        return
    }

    lassign [level_files birzai_elm $corner] -> top_netlist top_spef
    if {![file exists $top_netlist]} {
        error "no netlist $top_netlist"
    }
    read_verilog $top_netlist
    link_design birzai_elm
    set slices [get_cells -filter "ref_name == elm_slice"]
    if {[llength $slices] != 8} {
        error "[llength $slices] slice copies in $top_netlist, 8 expected"
    }
    read_parasitics $top_spef
    foreach slice $slices {
        read_parasitics $slice_spef -path [get_full_name $slice]
    }
}

# Register clock pins of a clock, with the RAM clock pins on core_clk
proc clock_sink_pins {clock} {
    set sinks [all_registers -clock $clock -clock_pins]
    if {$clock eq "core_clk"} {
        set rams [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
        set sinks [concat $sinks [get_pins -quiet -of_objects $rams -filter "name == clk"]]
    }
    return $sinks
}

# The slice's own exceptions, read from its SDC under each copy's instance.
# Clocks, derates, port delays and case analysis come from the top's SDC, so
# every other command of the slice's SDC, and its port queries, are passed
# over.
set slice_passed_over {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_timing_derate set_max_transition
    set_case_analysis set_driving_cell set_load set_input_delay set_output_delay
    get_ports source at_mean_arrival
}

proc read_slice_exceptions {mode} {
    global slice_passed_over
    set sdc constraints/elm_slice_$mode.sdc
    foreach command $slice_passed_over {
        if {[info commands ::$command] ne ""} {
            rename ::$command ::held_$command
        }
        proc ::$command args {}
    }
    set failed [catch {
        foreach slice [get_cells -filter "ref_name == elm_slice"] {
            current_instance [get_full_name $slice]
            ::held_source $sdc
        }
    } message]
    current_instance
    foreach command $slice_passed_over {
        rename ::$command {}
        if {[info commands ::held_$command] ne ""} {
            rename ::held_$command ::$command
        }
    }
    if {$failed} {
        error "reading $sdc under a slice copy: $message"
    }
}
