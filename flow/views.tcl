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
# Timing view
# ============================================================================

if {$view_source eq "6_final"} {
    read_spef $out/6_final.spef
    read_constraints $sdc_func
} else {
    read_constraints $sdc_func
    estimate_parasitics -placement
}
write_timing_model -library_name ${top_module}_$::flow_corner -cell_name $top_module \
    $out/views/${top_module}_$::flow_corner.lib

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
