# ============================================================================
# check_views.tcl : a level's timing model against its layout
# ============================================================================

set level   [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "elm_slice"}]
set corner  $::env(CORNER)
set side    $::env(VIEW_SIDE)
set margin  5.0
set out     build/checks/views
set tag     "check_views $level $corner"
set netlist build/$level/views/$level.v
set layout_figures $out/${level}_layout_$corner.tcl
file mkdir $out

# ============================================================================
# Boundary figures
# ============================================================================

# The figures are those of write_timing_model, in ps, with every port at 0
# against its clock and no clock uncertainty: setup and hold margin of an
# input against the clock pin, arrival of an output after the clock edge,
# and the clock's earliest and latest arrival at its registers. Each figure
# carries a flag that is 1 where the path starts or ends at a RAM, whose
# view is typical only.
proc ram_pin {pin} {
    global ram_cells
    return [expr {[llength $ram_cells] &&
                  [get_full_name [get_cells -of_objects $pin]] in $ram_cells}]
}

proc picoseconds {seconds} {
    return [expr {$seconds * 1e12}]
}

proc port_figures {inputs outputs} {
    set figures {}
    foreach port $inputs {
        foreach transition {rise fall} {
            foreach {check delay} {setup max hold min} {
                foreach end [find_timing_paths -${transition}_from [get_ports $port] -path_delay $delay] {
                    set start [[[$end path] start_path] arrival]
                    set data  [picoseconds [expr {[$end data_arrival_time] - $start}]]
                    set clock [picoseconds [$end target_clk_delay]]
                    set check_margin [picoseconds [$end margin]]
                    if {$check eq "setup"} {
                        set figure [expr {$data - $clock + $check_margin}]
                    } else {
                        set figure [expr {$clock - $data + $check_margin}]
                    }
                    set key [list $check $port $transition]
                    if {![dict exists $figures $key] || $figure > [lindex [dict get $figures $key] 0]} {
                        dict set figures $key [list $figure [ram_pin [$end pin]]]
                    }
                }
            }
        }
    }
    foreach port $outputs {
        foreach transition {rise fall} {
            foreach {check delay} {late max early min} {
                foreach end [find_timing_paths -${transition}_to [get_ports $port] -path_delay $delay] {
                    set figure [picoseconds [$end data_arrival_time]]
                    set start  [[[$end path] start_path] pin]
                    set key [list $check $port $transition]
                    if {![dict exists $figures $key] ||
                        ($check eq "late" && $figure > [lindex [dict get $figures $key] 0]) ||
                        ($check eq "early" && $figure < [lindex [dict get $figures $key] 0])} {
                        dict set figures $key [list $figure [ram_pin $start]]
                    }
                }
            }
        }
    }
    return $figures
}

# Earliest and latest clock arrival of each edge, as report_clock_latency
# gives it, with the pin that has it. The arrival counts the insertion
# inside hardened blocks, which at the top is the slices' own tree.
proc clock_figures {} {
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -digits 3
    set text [sta::redirect_string_end]
    set figures {}
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)} $line -> clock]} continue
        if {[regexp {^(rise|fall) -> } $line -> edge]} {
            set pins {}
            continue
        }
        if {[regexp {^\s*-?[0-9.]+\s+network latency (\S+)$} $line -> pin]} {
            lappend pins $pin
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
            foreach check {early late} value [list $early $late] pin [lrange [concat $pins $pins] 0 1] {
                set ram [expr {$pin ne "" && [llength [get_pins -quiet $pin]] && [ram_pin [get_pins $pin]]}]
                dict set figures [list insertion $clock $edge $check] [list $value $ram]
            }
        }
    }
    if {![dict size $figures]} {
        error "no clock latency in the report:\n$text"
    }
    return $figures
}

# ============================================================================
# Layout side
# ============================================================================

if {$side eq "layout"} {
    file delete -force $layout_figures
    set ::env(DESIGN)      $level
    set ::flow_corner      $corner
    set ::timing_views     1
    set ::clock_tree_built 1
    foreach name {SIGNOFF_ROLE SIGNOFF_CORNER} {
        unset -nocomplain ::env($name)
    }
    source flow/open.tcl
    if {[info exists ::env(THREADS)]} {
        set_thread_count $::env(THREADS)
    }
    read_db build/$level/6_final.odb
    read_spef build/$level/views/${level}_$corner.spef

    # The SDC as the model was written from it. Port delays are noted and
    # set to 0 on the same clock afterwards, and loads noted as they are
    # set.
    set port_clock {}
    set loads {}
    proc note_delay {direction arguments} {
        set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
        foreach port [lindex $arguments end] {
            dict set ::port_clock [get_full_name $port] [list $direction $clock]
        }
    }
    proc note_load {arguments} {
        foreach port [lindex $arguments end] {
            dict set ::loads [get_full_name $port] [lindex $arguments end-1]
        }
        ::held_set_load {*}$arguments
    }
    foreach command {set_input_delay set_output_delay set_load} {
        rename ::$command ::held_$command
    }
    proc ::set_input_delay {args} { note_delay input $args }
    proc ::set_output_delay {args} { note_delay output $args }
    proc ::set_load {args} { note_load $args }
    set failed [catch {source constraints/${level}_func.sdc} message]
    foreach command {set_input_delay set_output_delay set_load} {
        rename ::$command {}
        rename ::held_$command ::$command
    }
    if {$failed} {
        puts "$tag: FAIL, constraints/${level}_func.sdc: $message"
        exit 1
    }

    set_clock_uncertainty 0 [all_clocks]
    set inputs  {}
    set outputs {}
    dict for {port entry} $port_clock {
        lassign $entry direction clock
        set_${direction}_delay 0 -clock $clock [get_ports $port]
        lappend [expr {$direction eq "input" ? "inputs" : "outputs"}] $port
    }
    set ram_cells {}
    foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*"] {
        lappend ram_cells [get_full_name $cell]
    }

    set layout [dict merge [port_figures $inputs $outputs] [clock_figures]]
    unset_timing_derate
    set without_derates [dict merge [port_figures $inputs $outputs] [clock_figures]]

    set clocks {}
    foreach clock [all_clocks] {
        set sources {}
        foreach pin [get_property $clock sources] {
            lappend sources [get_full_name $pin]
        }
        dict set clocks [get_name $clock] [list [get_property $clock period] $sources]
    }
    set channel [open $layout_figures w]
    foreach name {clocks port_clock loads layout without_derates} {
        puts $channel [list set $name [set $name]]
    }
    close $channel
    puts "$tag: layout figures of [llength $inputs] inputs, [llength $outputs] outputs and [dict size $clocks] clocks in $layout_figures"
    exit 0
}

# ============================================================================
# Model side
# ============================================================================

if {![file exists $layout_figures]} {
    puts "$tag: FAIL, no layout figures in $layout_figures"
    exit 1
}
source $layout_figures

# One instance of the model, with every port of the level's netlist
set model_file [format $::env(MODEL) $corner]
set ports {}
set declarations {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s*(\[[0-9]+:[0-9]+\])?\s*(\w+)\s*;} $line -> direction range name]} {
        lappend ports $name
        lappend declarations "  $direction $range $name;"
    }
}
close $channel
set connections {}
foreach name $ports {
    lappend connections ".$name\($name\)"
}
set wrapper $out/${level}_model.v
set channel [open $wrapper w]
puts $channel "module ${level}_model ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $level u_model ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

if {[catch {
    read_liberty $model_file
    read_verilog $wrapper
    link_design ${level}_model
} message]} {
    puts "$tag: FAIL, $model_file: $message"
    exit 1
}
# The model also has the supply pins, which the netlist leaves out
set port_names {}
foreach port [get_ports *] {
    lappend port_names [get_full_name $port]
}
set pin_names {}
foreach pin [get_pins u_model/*] {
    lappend pin_names [get_name $pin]
}
set unmatched {}
foreach name [concat $port_names $pin_names] {
    if {($name ni $port_names || $name ni $pin_names) && $name ni {VDD VSS}} {
        lappend unmatched $name
    }
}
if {[llength $unmatched]} {
    puts "$tag: FAIL, pins of $model_file and ports of $netlist differ: [lrange $unmatched 0 9]"
    exit 1
}

dict for {name clock} $clocks {
    lassign $clock period sources
    create_clock -name $name -period $period [get_ports $sources]
}
set_propagated_clock [all_clocks]
dict for {port load} $loads {
    set_load $load [get_ports $port]
}
set inputs  {}
set outputs {}
dict for {port entry} $port_clock {
    lassign $entry direction clock
    set_${direction}_delay 0 -clock $clock [get_ports $port]
    lappend [expr {$direction eq "input" ? "inputs" : "outputs"}] $port
}
# The model is timed as its Liberty gives it, without derates
set ram_cells {}
set model [dict merge [port_figures $inputs $outputs] [clock_figures]]
set channel [open $out/${level}_model_$corner.tcl w]
puts $channel [list set model $model]
close $channel

# ============================================================================
# Comparison
# ============================================================================

# Groups: name, key pattern, and whether the worst figure is the largest
set groups {
    "input setup"                {setup * *}                    max
    "input hold"                 {hold * *}                     max
    "output, late"               {late * *}                     max
    "output, early"              {early * *}                    min
    "core_clk insertion, early"  {insertion core_clk * early}   min
    "core_clk insertion, late"   {insertion core_clk * late}    max
    "ring_clk insertion, early"  {insertion ring_clk * early}   min
    "ring_clk insertion, late"   {insertion ring_clk * late}    max
}

# The no derate column holds the largest difference from the layout timed
# without derates, which tells a fault of the model from the derates that
# the model leaves out.

set report [open $out/${level}_model_$corner.rpt w]
set misses {}
set header [format "  %-26s %5s %8s %8s %10s  %-24s %10s  %s" \
    group items model layout difference "at" "no derate" "within $margin ps"]
puts $header
puts $report $header
foreach {group pattern worst} $groups {
    set keys [lsort -unique [concat [dict keys $layout $pattern] [dict keys $model $pattern]]]
    set best_model  ""
    set best_layout ""
    set largest     ""
    set largest_without_derates 0.0
    set missing     {}
    foreach key $keys {
        if {![dict exists $model $key] || ![dict exists $layout $key]} {
            lappend missing [lrange $key 1 end]
            continue
        }
        lassign [dict get $model $key] model_figure
        lassign [dict get $layout $key] layout_figure ram
        set difference [expr {$model_figure - $layout_figure}]
        if {$best_model eq "" || [tcl::mathfunc::$worst $model_figure $best_model] == $model_figure} {
            set best_model $model_figure
        }
        if {$best_layout eq "" || [tcl::mathfunc::$worst $layout_figure [lindex $best_layout 0]] == $layout_figure} {
            set best_layout [list $layout_figure $ram]
        }
        if {$largest eq "" || abs($difference) > abs([lindex $largest 0])} {
            set largest [list $difference [lrange $key 1 end] $ram]
        }
        set difference [expr {$model_figure - [lindex [dict get $without_derates $key] 0]}]
        if {abs($difference) > abs($largest_without_derates)} {
            set largest_without_derates $difference
        }
    }
    if {$largest eq ""} {
        set line [format "  %-26s %5d %8s %8s %10s" $group 0 - - -]
        lappend misses "$group has no figure"
    } else {
        lassign $largest difference where ram
        lassign $best_layout best_layout worst_ram
        set within [expr {abs($difference) <= $margin && ![llength $missing] ? "yes" : "no"}]
        set line [format "  %-26s %5d %8.1f %8.1f %10.1f  %-24s %10.1f  %s%s" $group [llength $keys] \
            $best_model $best_layout $difference [join $where] $largest_without_derates $within \
            [expr {$ram || $worst_ram ? ", estimate (typical-only RAM view)" : ""}]]
        if {$within eq "no"} {
            lappend misses [format "%s %.1f ps at %s" $group $difference [join $where]]
        }
    }
    if {[llength $missing]} {
        append line ", [llength $missing] without a figure on one side ([join [lindex $missing 0]] first)"
    }
    puts $line
    puts $report $line
}
close $report

if {[llength $misses]} {
    puts "$tag: FAIL, [join $misses {, }]"
    exit 1
}
puts "$tag: pass, every boundary figure within $margin ps"
