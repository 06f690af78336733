# ============================================================================
# views_sdc.tcl : self-contained hand-off constraints of a level
# ============================================================================

set part $::env(VIEW_PART)
set mode $::env(VIEW_MODE)

# ============================================================================
# Recording
# ============================================================================

# While a constraint file is sourced, every SDC command below is timed as
# usual and noted with its source line, its objects turned into names.
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_case_analysis set_driving_cell
    set_load set_input_transition set_input_delay set_output_delay set_max_delay
    set_min_delay set_false_path set_multicycle_path set_disable_timing
    set_clock_groups
}
set recorded     {}
set recording    0
set watched_file ""

# A command of the file that the list leaves out would be lost unseen
proc check_commands {file allowed} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {line command} [regexp -all -inline -line {^\s*((?:set|create|group|remove|reset)_\w+)} $text] {
        if {$command ni $allowed} {
            error "views_sdc: $command in $file is not carried into the views"
        }
    }
}

proc source_line {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq $::watched_file} {
            return [dict get $frame line]
        }
    }
    return 0
}

proc object_kind {argument} {
    if {[catch {llength $argument} count] || !$count} {
        return ""
    }
    set kind ""
    foreach item $argument {
        if {![regexp {^_[0-9a-f]+_p_(Pin|Port|Instance|Clock|Net|LibertyCell)$} $item -> type]} {
            return ""
        }
        if {$kind ne "" && $type ne $kind} {
            return ""
        }
        set kind $type
    }
    return $kind
}

proc object_name {kind object} {
    if {$kind eq "Clock"} {
        return [get_name $object]
    }
    return [get_full_name $object]
}

proc record_command {command arguments} {
    if {$::recording} {
        set described {}
        foreach argument $arguments {
            set kind [object_kind $argument]
            if {$kind eq ""} {
                lappend described [list text $argument]
            } else {
                lappend described [list $kind [lmap object $argument {object_name $kind $object}] $argument]
            }
        }
        lappend ::recorded [list [source_line] $command $described]
    }
    # OpenSTA reads the command words of every frame as a list, so the call
    # is built as one.
    set call [list ::recorded_$command {*}$arguments]
    uplevel 1 $call
}

proc start_recording {file} {
    set ::watched_file [file normalize $file]
    foreach command $::sdc_commands {
        if {[info commands ::$command] eq ""} continue
        rename ::$command ::recorded_$command
        proc ::$command {args} "record_command $command \$args"
    }
    set ::recording 1
}

proc stop_recording {} {
    set ::recording 0
    foreach command $::sdc_commands {
        if {[info commands ::recorded_$command] eq ""} continue
        rename ::$command {}
        rename ::recorded_$command ::$command
    }
}

# ============================================================================
# Writing
# ============================================================================

# Names of one kind as patterns: a bus or a register array whose members
# are all named becomes one pattern with [*], where the pattern matches
# exactly those members.
proc name_patterns {kind names} {
    set query [dict get {Pin get_pins Port get_ports Instance get_cells Clock get_clocks
                         Net get_nets LibertyCell get_lib_cells} $kind]
    if {$kind in {Clock LibertyCell}} {
        return [list $query $names]
    }
    set groups {}
    foreach name $names {
        if {[regsub {^(.*)\[[0-9]+\]([^\[]*)$} $name {\1[*]\2} pattern]} {
            dict lappend groups $pattern $name
        } else {
            dict lappend groups $name $name
        }
    }
    set patterns {}
    dict for {pattern members} $groups {
        if {[llength $members] > 1} {
            set matched [lmap object [$query -quiet $pattern] {get_full_name $object}]
            if {[lsort $matched] eq [lsort -unique $members]} {
                lappend patterns $pattern
                continue
            }
        }
        lappend patterns {*}$members
    }
    return [list $query $patterns]
}

proc format_argument {described} {
    lassign $described kind value
    if {$kind eq "text"} {
        if {[regexp {^[\w.+-]+$} $value]} {
            return $value
        }
        return [list $value]
    }
    lassign [name_patterns $kind $value] query patterns
    if {[llength $patterns] == 1 && [regexp {^[\w./]+$} $patterns]} {
        return "\[$query $patterns\]"
    }
    if {[llength $patterns] <= 4} {
        return "\[$query \{[join $patterns]\}\]"
    }
    return "\[$query \{\n    [join $patterns "\n    "]\n\}\]"
}

# Port delays on a reference pin become numbers against the ideal clock
# edge. OpenSTA takes the reference register's late clock arrival for a
# -max delay and its early one for a -min delay, for inputs and outputs
# alike, so an input delay gains that arrival and an output delay loses it.
proc resolve_reference {command described} {
    set index [lsearch -index 1 -exact $described -reference_pin]
    if {$index < 0} {
        return $described
    }
    set pin [lindex $described [expr {$index + 1}] 2]
    set flags [lmap item $described {lindex $item 1}]
    if {"-max" in $flags} {
        set side max
    } elseif {"-min" in $flags} {
        set side min
    } else {
        error "views_sdc: $command with a reference pin needs -max or -min"
    }
    set delay [lindex $described end-1 1]
    if {![string is double -strict $delay]} {
        error "views_sdc: $command delay $delay not understood"
    }
    set clock [lindex $described [expr {[lsearch -index 1 -exact $described -clock] + 1}] 1]
    set arrival [get_property $pin arrival_${side}_rise]
    dict set ::references [get_full_name $pin] \
        [list $clock [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    set resolved [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    set described [lreplace $described end-1 end-1 [list text [format %.3f $resolved]]]
    return [lreplace $described $index [expr {$index + 1}]]
}

# The constraint file's ruled section title and the comment block right
# above a line, by line number
proc file_comments {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set titles   {}
    set comments {}
    set title    ""
    set block    {}
    set number   0
    set ruled    0
    foreach line $lines {
        incr number
        if {[regexp {^# =+$} $line]} {
            set ruled [expr {!$ruled}]
            set block {}
            continue
        }
        if {$ruled} {
            regexp {^# (.*)$} $line -> title
            continue
        }
        dict set titles $number $title
        if {[regexp {^\s*#} $line]} {
            lappend block [string trim $line]
        } else {
            if {[llength $block]} {
                dict set comments $number [list [expr {$number - [llength $block]}] $block]
            }
            set block {}
        }
    }
    return [list $titles $comments]
}

proc ruled {title} {
    set rule "# [string repeat = 76]"
    return [list $rule "# $title" $rule ""]
}

proc recorded_lines {source} {
    lassign [file_comments $source] titles comments
    set lines {}
    set title ""
    set shown {}
    foreach entry [lsort -integer -index 0 $::recorded] {
        lassign $entry number command described
        if {[dict exists $titles $number] && [dict get $titles $number] ne $title} {
            set title [dict get $titles $number]
            if {[llength $lines]} {
                lappend lines ""
            }
            lappend lines {*}[ruled $title]
        }
        if {[dict exists $comments $number]} {
            lassign [dict get $comments $number] start block
            if {$start ni $shown} {
                if {[llength $lines] && [lindex $lines end] ne ""} {
                    lappend lines ""
                }
                lappend lines {*}$block
                lappend shown $start
            }
        }
        if {$command in {set_input_delay set_output_delay}} {
            set described [resolve_reference $command $described]
        }
        lappend lines [join [list $command {*}[lmap item $described {format_argument $item}]]]
    }
    return $lines
}

proc write_lines {file lines} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
}

set corner_names {slow SS typical TT fast FF}

# ============================================================================
# One level, one mode and corner
# ============================================================================

if {$part eq "block"} {
    set ::flow_corner      $::env(VIEW_CORNER)
    set ::clock_tree_built 1
    source flow/open.tcl
    if {[info exists ::env(THREADS)]} {
        set_thread_count $::env(THREADS)
    }
    read_db $out/6_final.odb
    read_spef $out/6_final.spef

    # The grade set-up is timed but left to the integrator's own reading,
    # and the sign-off helper only serves the reference pins.
    set source_file constraints/${top_module}_$mode.sdc
    check_commands $source_file $sdc_commands
    rename ::source ::held_source
    proc ::source {file} {
        if {$file eq "constraints/grade.tcl" || $file eq "/opt/signoff/sdc.tcl"} {
            set ::recording 0
            uplevel #0 [list ::held_source $file]
            set ::recording 1
            return
        }
        error "views_sdc: $file is sourced by the constraints and cannot be resolved"
    }
    set references {}
    start_recording $source_file
    set failed [catch {uplevel #0 [list ::held_source $source_file]} message]
    stop_recording
    rename ::source {}
    rename ::held_source ::source
    if {$failed} {
        error "views_sdc: $source_file: $message"
    }

    sta::redirect_string_begin
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set slack [sta::redirect_string_end]
    regexp {worst slack max (-?[0-9.]+)} $slack -> setup
    regexp {worst slack min (-?[0-9.]+)} $slack -> hold

    set body [recorded_lines $source_file]
    set corner_name [dict get $corner_names $::flow_corner]
    set name ${top_module}_${mode}_$::flow_corner.sdc
    set lines [list "# [string repeat = 76]" "# $name : $top_module $mode constraints at $corner_name, resolved" \
        "# [string repeat = 76]" ""]
    lappend lines \
        "# Generated by flow/views_sdc.tcl (make views) from $source_file," \
        "# as the flow reads it on the final database and its parasitics at $corner_name." \
        "# Read grade.tcl from this folder after this file, with FLOW_CORNER set" \
        "# to $::flow_corner, because the derates and transition limits are there." \
        "#" \
        "# Port delays count from the ideal clock edge. Each input delay holds its" \
        "# budget plus the clock arrival at the reference register, late for -max" \
        "# and early for -min, and each output delay its budget less that arrival." \
        "# The arrivals differ by corner, so the file serves $corner_name only:" \
        "#"
    set width [tcl::mathfunc::max 0 {*}[lmap pin [dict keys $references] {string length $pin}]]
    dict for {pin arrivals} $references {
        lassign $arrivals clock late early
        lappend lines [format "#   %-9s %-${width}s   late %8.3f ps   early %8.3f ps" $clock $pin $late $early]
    }
    lappend lines \
        "#" \
        "# Read so on the views netlist and SPEF, the worst setup slack is $setup ps" \
        "# and the worst hold slack $hold ps." \
        ""
    write_lines $out/views/$name [concat $lines $body]
    puts "views_sdc: $out/views/$name, [llength $::recorded] commands, setup $setup ps, hold $hold ps"
}

# ============================================================================
# Slice exceptions for a flat run of the top
# ============================================================================

if {$part eq "flat"} {
    source scripts/check_session.tcl
    read_corner_libs elm_slice SS
    read_verilog build/elm_slice/views/elm_slice.v
    read_verilog build/birzai_elm/views/birzai_elm.v
    link_design birzai_elm

    # Clocks from the top's own constraints. No timing is needed here, so
    # the port budgets are left on the ideal clock.
    set ::env(SIGNOFF_CORNER) SS
    set ::env(SIGNOFF_ROLE)   slow
    set ::clock_tree_built    0
    read_sdc constraints/birzai_elm_$mode.sdc

    # The slice's constraints under each copy, as scripts/flat_timing.tcl
    # reads them, with its passed-over commands left out
    set source_file constraints/elm_slice_$mode.sdc
    set kept {}
    foreach command $sdc_commands {
        if {$command ni $slice_passed_over} {
            lappend kept $command
        }
    }
    check_commands $source_file [concat $sdc_commands $slice_passed_over]
    set sdc_commands $kept
    start_recording $source_file
    set failed [catch {read_slice_exceptions $mode} message]
    stop_recording
    if {$failed} {
        error "views_sdc: $message"
    }

    set copies [llength [get_cells -filter "ref_name == elm_slice"]]
    set name birzai_elm_flat_$mode.sdc
    set lines [list "# [string repeat = 76]" "# $name : slice exceptions for a flat $mode run" \
        "# [string repeat = 76]" ""]
    lappend lines \
        "# Generated by flow/views_sdc.tcl (make views) from $source_file," \
        "# applied to each of the $copies slice copies as scripts/flat_timing.tcl applies it." \
        "# Clocks, port delays, case analysis and derates come from the top, so" \
        "# in a flat session of both levels' netlists and SPEF this file is read" \
        "# after birzai_elm_${mode}_<corner>.sdc and before grade.tcl." \
        ""
    set body [recorded_lines $source_file]
    if {![llength $body]} {
        lappend lines "# The slice's $mode constraints hold no exception, so this file sets none."
    }
    write_lines build/birzai_elm/views/$name [concat $lines $body]
    puts "views_sdc: build/birzai_elm/views/$name, [llength $::recorded] commands over $copies copies"
}
