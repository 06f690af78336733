# ============================================================================
# spread_ir.tcl : top static IR drop with slice current spread
# ============================================================================

source scripts/check_session.tcl

set database     [lindex [level_files birzai_elm TT] 0]
set power_table  [check_env POWER_TABLE build/signoff/birzai_elm/power/instances.tsv]
set slice_report [check_env SLICE_REPORT build/signoff/elm_slice/report.json]
set config       [check_env SOURCES signoff/birzai_elm.toml]
set out          build/checks/birzai_elm
set tag          "spread_ir birzai_elm"
set supply       0.70
set limit_pct    1.5
set slice_master elm_slice
file mkdir $out

proc fail {message} {
    global tag
    puts "$tag: FAIL, $message"
    exit 1
}

# ============================================================================
# Inputs
# ============================================================================

foreach file [list $database $power_table] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

# The slice counts with the power of its own sign-off run, as at sign-off
if {[info exists ::env(SLICE_MW)]} {
    set slice_mw $::env(SLICE_MW)
} elseif {[file exists $slice_report]} {
    package require json
    set stream [open $slice_report]
    set slice_mw [dict get [json::json2dict [read $stream]] figures power_mw]
    close $stream
} else {
    fail "no slice power, neither SLICE_MW nor $slice_report"
}

namespace eval slice_settings { source flow/elm_slice.tcl }
set sink_step $slice_settings::m5_strap_pitch

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# The platform gives M8 and M9 no resistance (PSM-0021). They take the M7
# sheet resistance, as at sign-off.
foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}

# ============================================================================
# Instance power
# ============================================================================

set stream [open $power_table]
gets $stream
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $stream

# Cells without signal pins (fill, taps, decaps) are not judged
set judged {}
foreach inst [$block getInsts] {
    set name   [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    if {![dict exists $watts $name]} {
        fail "$name has no power in $power_table"
    }
    if {[$master getName] eq $slice_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            dict set judged $name 1
            break
        }
    }
}

# ============================================================================
# Slice sinks
# ============================================================================

# The analysis draws a macro's current at the midpoint of each supply pin
# shape, so each slice strap takes its whole share at one point. Here the
# slice's power is drawn at equal sinks along its M6 pin straps instead, one
# per slice M5 strap pitch, where the slice's own grid takes it down. The
# slice stays on the net with no power, so that its pin straps remain part
# of the grid.
set stream [open $out/slice_sink.lef w]
puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net_name {VDD VSS} use {POWER GROUND} {
    puts $stream "MACRO slice_sink_$net_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.032 BY 0.032 ;"
    puts $stream "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    puts $stream "        RECT 0 0 0.032 0.032 ;\n    END\n  END $net_name\nEND slice_sink_$net_name"
}
puts $stream "END LIBRARY"
close $stream
read_lef -library $out/slice_sink.lef

set step  [expr {round($sink_step * $dbu)}]
set count 0
foreach net_name {VDD VSS} {
    set net    [$block findNet $net_name]
    set master [[ord::get_db] findMaster slice_sink_$net_name]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $slice_master} continue
        set points {}
        foreach pair [[$inst findITerm $net_name] getGeometries] {
            set shape [lindex $pair 1]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            for {set x [expr {[$shape xMin] + $step / 2}]} {$x < [$shape xMax]} {incr x $step} {
                lappend points [list $x $y]
            }
        }
        set each [expr {$slice_mw / 1e3 / [llength $points]}]
        foreach point $points {
            set name slice_sink_[incr count]
            set sink [odb::dbInst_create $block $master $name]
            $sink setLocation [expr {[lindex $point 0] - 16}] [expr {[lindex $point 1] - 16}]
            $sink setPlacementStatus FIRM
            [$sink findITerm $net_name] connect $net
            set_pdnsim_inst_power -inst $name -power $each
            dict set sink_owner $name [$inst getName]
        }
    }
}

# ============================================================================
# Feed points
# ============================================================================

# The feed points of the sign-off configuration's power.sources, each a
# square of its strap's width. A net without them is fed over its pins.
proc feed_points {net_name} {
    global config
    if {![file exists $config]} {
        return {}
    }
    set stream [open $config]
    set text [read $stream]
    close $stream
    if {![regexp [string map [list NET $net_name] {sources\.NET\s*=}] $text]} {
        return {}
    }
    set array [string map [list NET $net_name] {sources\.NET\s*=\s*\[((?:\s*\[[^\]]*\]\s*,?)*)\s*\]}]
    set point {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]}
    if {![regexp $array $text -> body] || ![llength [set points [regexp -all -inline $point $body]]]} {
        fail "sources.$net_name in $config not read"
    }
    return $points
}

foreach net_name {VDD VSS} {
    set net    [$block findNet $net_name]
    set points [feed_points $net_name]
    if {![llength $points]} {
        dict set feeding $net_name "over its pins"
        continue
    }
    set wire   [odb::dbSWire_create $net ROUTED]
    set widths {}
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
                lappend widths [expr {min([$box getDX], [$box getDY])}]
            }
            odb::dbBPin_destroy $pin
        }
    }
    set half [expr {[lindex [lsort -integer $widths] 0] / 2}]
    set pin  [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach {-> layer x y} $points {
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
            [expr {$x + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM
    dict set feeding $net_name "at [expr {[llength $points] / 4}] points"
}

# ============================================================================
# Analysis
# ============================================================================

set net_voltage [list VDD $supply VSS 0.0]
dict for {net_name volts} $net_voltage {
    set_pdnsim_net_voltage -net $net_name -voltage $volts
}

set limit_mv [expr {$limit_pct / 100 * $supply * 1e3}]
set failed   0
dict for {net_name volts} $net_voltage {
    set voltages $out/spread_ir_$net_name.csv
    analyze_power_grid -net $net_name -voltage_file $voltages

    set worst_sink {0 none}
    set worst_cell {0 none}
    set stream [open $voltages]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] name -> -> x y node_volts
        set name [string map {\\ {}} $name]
        set drop [expr {abs($node_volts - $volts) * 1e3}]
        if {[dict exists $sink_owner $name]} {
            if {$drop > [lindex $worst_sink 0]} {
                set worst_sink [list $drop "[dict get $sink_owner $name] strap ($x, $y)"]
            }
        } elseif {[dict exists $judged $name] && $drop > [lindex $worst_cell 0]} {
            set worst_cell [list $drop "$name ($x, $y)"]
        }
    }
    close $stream

    set worst [expr {max([lindex $worst_sink 0], [lindex $worst_cell 0])}]
    puts [format "%s %s: fed %s, worst %.2f mV (%.2f%%), slices %.2f mV at %s, top cells %.2f mV at %s, limit %.1f mV" \
        $tag $net_name [dict get $feeding $net_name] $worst [expr {$worst / $supply / 10}] \
        {*}$worst_sink {*}$worst_cell $limit_mv]
    if {$worst > $limit_mv} {
        set failed 1
    }
}

if {$failed} {
    fail "static drop over $limit_pct% of $supply V"
}
puts "$tag: pass"
