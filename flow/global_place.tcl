# ============================================================================
# global_place.tcl : scan swap, global placement, stitching and CI checks
# ============================================================================

source flow/open.tcl
source flow/scan.tcl
read_db $out/2_2_pdn.odb

set block [ord::get_db_block]

read_constraints $sdc_func
estimate_wires
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ============================================================================
# Placement
# ============================================================================

scan_swap $block $scan_enable

global_placement -timing_driven -routability_driven -density $place_density

scan_stitch $block $scan_chains $scan_main_clock $scan_strip $sync_first_stage \
    $lockup_master BUFx2_ASAP7_75t_L

# ============================================================================
# Checks
# ============================================================================

set failures {}

# Missing clocks, loops and unconstrained endpoints. The first stage of a
# reset synchronizer is bounded from an asynchronous pin that has no clock
# to count from, so OpenSTA lists it as unconstrained. It is let through.
utl::teeStringBegin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
    lappend failures "check_setup is not clean"
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set endpoint_log [utl::teeStringEnd]
foreach line [split $endpoint_log \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Warning:* $pin]} continue
    if {![string match $sync_first_stage/D $pin]} {
        lappend failures "unconstrained endpoint $pin"
    }
}

# Macros: placed and fixed, inside the core, on the grid, upright or
# mirrored, and clear of each other
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$macro getOrient] ni {R0 R180 MX MY}} {
        lappend failures "macro $name is turned [$macro getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro || [$other getName] < $name} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# Supplies: every supply pin on its net, and both grids in one piece. The
# cells are not yet on their rows, so their rail contact is judged after
# detailed placement.
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "$net: $message"
    }
}

if {[llength $failures]} {
    puts $setup_log
    foreach failure [lrange $failures 0 50] {
        puts "CHECK FAILED: $failure"
    }
    error "global placement checks: [llength $failures] failures"
}
puts "global placement checks passed"

write_db $out/3_1_gpl.odb
