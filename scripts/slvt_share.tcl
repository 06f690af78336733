# ============================================================================
# slvt_share.tcl : SLVT share of cells and utilization
# ============================================================================

source scripts/check_session.tcl

set design   $::env(DESIGN)
set database [lindex [level_files $design SS] 0]
set limit    0.35
set tag      "slvt_share $design"

if {![file exists $database]} {
    puts "$tag: FAIL, no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# ============================================================================
# Cell count by flavour
# ============================================================================

# Fill and decap are left out of both figures. Taps count towards the area
# but not as cells, because they carry no logic.
set flavours   {}
set cells      0
set cell_area  0.0
set macro_area 0.0
set unknown    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    dict incr flavours $flavour
    incr cells
}

if {[llength $unknown] || !$cells} {
    puts "$tag: FAIL, [llength $unknown] cells of no known flavour ([lrange [lsort -unique $unknown] 0 4]), $cells counted"
    exit 1
}

set core        [$block getCoreArea]
set core_area   [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set slvt        [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share       [expr {double($slvt) / $cells}]

# ============================================================================
# Verdict
# ============================================================================

set counts {}
foreach flavour {L SL R} {
    lappend counts "$flavour [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]"
}
puts [format "%s: %d cells (%s), SLVT %.1f%% (limit %.0f%%), utilization %.1f%% of the core (cells and macros)" \
    $tag $cells [join $counts {, }] [expr {100 * $share}] [expr {100 * $limit}] [expr {100 * $utilization}]]
if {$share > $limit} {
    puts "$tag: FAIL, SLVT share over the limit"
    exit 1
}
puts "$tag: pass"
