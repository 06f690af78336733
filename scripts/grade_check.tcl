# ============================================================================
# grade_check.tcl : grade derates in force in every timing set-up
# ============================================================================

source scripts/check_session.tcl

set design   $::env(DESIGN)
set corner   $::env(CORNER)
set mode     $::env(MODE)
set database [lindex [level_files $design $corner] 0]
set config   [check_env CHECK_CONFIG signoff/$design.toml]
set out      build/checks/$design
set tag      "grade_check $design $mode $corner"
file mkdir $out

# ============================================================================
# Expected derates
# ============================================================================

# Factors by corner: data cells, clock cells and nets as {early late}, and
# the RAMs, which have a typical view only.
set expected [dict get {
    SS {data {0.95 1.09} clock {0.95 1.11} net {0.95 1.05} ram {0.90 1.14}}
    TT {data {0.95 1.05} clock {0.95 1.05} net {0.95 1.05} ram {0.90 1.10}}
    FF {data {0.95 1.05} clock {0.92 1.05} net {0.95 1.05} ram {0.90 1.10}}
} $corner]
set rams {fakeram7_64x256 fakeram_256x64}

# ============================================================================
# Derates as written back
# ============================================================================

# Resolves the set_timing_derate lines of a written SDC into one factor for
# each of early and late on data cells, clock cells, nets and each RAM.
proc written_derates {file} {
    set factors {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {![string match set_timing_derate* $line]} continue
        if {![regexp {^set_timing_derate((?: -[a-z_]+)*) ([0-9.]+)(?: (.*))?$} $line -> flags value object]} {
            close $channel
            error "derate line not understood in $file: $line"
        }
        set sides [expr {[string match *-early* $flags] ? "early" : [string match *-late* $flags] ? "late" : "early late"}]
        if {$object ne ""} {
            if {![regexp {get_lib_cells \{?[^/]+/([^ \}]+)} $object -> cell]} {
                close $channel
                error "derate object not understood in $file: $line"
            }
            foreach side $sides {
                dict set factors $cell $side $value
            }
            continue
        }
        set kinds {}
        if {![string match *-net_delay* $flags]} {
            if {![string match *-data* $flags]} {
                lappend kinds clock
            }
            if {![string match *-clock* $flags]} {
                lappend kinds data
            }
        }
        if {![string match *-cell_delay* $flags]} {
            lappend kinds net
        }
        foreach kind $kinds {
            foreach side $sides {
                dict set factors $kind $side $value
            }
        }
    }
    close $channel
    return $factors
}

proc compare_derates {factors source} {
    global expected rams
    set misses {}
    foreach kind {data clock net ram} {
        lassign [dict get $expected $kind] early late
        set names [expr {$kind eq "ram" ? $rams : [list $kind]}]
        foreach name $names {
            foreach side {early late} value [list $early $late] {
                if {![dict exists $factors $name $side]} {
                    lappend misses "$source: no $side derate on $name"
                } elseif {abs([dict get $factors $name $side] - $value) > 1e-4} {
                    lappend misses "$source: $side derate on $name is [dict get $factors $name $side], expected $value"
                }
            }
        }
    }
    return $misses
}

# ============================================================================
# Modes of the sign-off configuration
# ============================================================================

set misses {}
set channel [open $config]
set text [read $channel]
close $channel
set mode_files {}
foreach block [lrange [split [string map {{[[mode]]} \x01} $text] \x01] 1 end] {
    if {![regexp -line {^name\s*=\s*"([^"]+)"} $block -> name] ||
        ![regexp -line {^sdc\s*=\s*\[([^\]]*)\]} $block -> files]} {
        puts "$tag: FAIL, a mode of $config not understood"
        exit 1
    }
    dict set mode_files $name [regexp -all -inline {[^", ]+} $files]
}
if {![dict exists $mode_files $mode]} {
    puts "$tag: FAIL, $config has no mode $mode (modes: [dict keys $mode_files])"
    exit 1
}
foreach name [dict keys $mode_files] {
    if {$name ni {func shift}} {
        lappend misses "mode $name of $config is not checked here"
    }
}

# Every file of the mode is read, and one of them sources the grade script
set sourced 0
foreach file [dict get $mode_files $mode] {
    if {![file exists $file]} {
        lappend misses "no file $file"
        continue
    }
    set channel [open $file]
    set sdc [read $channel]
    close $channel
    if {[regexp -line {^\s*source\s+constraints/grade\.tcl\s*$} $sdc]} {
        set sourced 1
    }
}
if {!$sourced} {
    lappend misses "no SDC of mode $mode sources constraints/grade.tcl"
}

# ============================================================================
# Session
# ============================================================================

if {[catch {
    read_corner_libs $design $corner
    if {![file exists $database]} {
        error "no database $database"
    }
    read_db $database
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_ROLE)   [dict get $corner_roles $corner]
    set ::env(SIGNOFF_MODE)   $mode
    set ::clock_tree_built 1
    foreach file [dict get $mode_files $mode] {
        read_sdc $file
    }
} message]} {
    puts "$tag: FAIL, $message"
    exit 1
}

set written $out/grade_${mode}_$corner.sdc
write_sdc -no_timestamp $written
lappend misses {*}[compare_derates [written_derates $written] session]

set channel [open $written]
set sdc [read $channel]
close $channel
if {![regexp -line {^set_max_transition 90\.0+ \[current_design\]$} $sdc]} {
    lappend misses "session: no 90 ps transition limit on the design"
}
if {![regexp -line {^set_max_transition -clock_path 60\.0+ } $sdc]} {
    lappend misses "session: no 60 ps transition limit on clock paths"
}

# ============================================================================
# Sign-off's own timing runs
# ============================================================================

set signoff_dir [check_env CHECK_SIGNOFF_DIR build/signoff/$design]/timing
set effective $signoff_dir/$mode/$corner/effective.sdc
if {[file isdirectory $signoff_dir]} {
    if {[file exists $effective]} {
        lappend misses {*}[compare_derates [written_derates $effective] $effective]
        set note "sign-off's $effective agrees"
    } else {
        lappend misses "no $effective in sign-off's timing runs"
    }
} else {
    set note "no sign-off timing runs under $signoff_dir yet"
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $misses]} {
    foreach item $misses {
        puts "  $item"
    }
    puts "$tag: FAIL, [llength $misses] misses"
    exit 1
}
puts "$tag: pass, derates and limits in force, $note"
