# ============================================================================
# synth.tcl : Yosys synthesis to ASAP7 cells at SS
# ============================================================================

yosys -import
package require json

set design $::env(DESIGN)
set out    build/$design
source flow/platform.tcl
source flow/$design.tcl

# ============================================================================
# Sources
# ============================================================================

# The design's own description, or the project's top-level one
set files    {}
set incdirs  {}
set defines  {}
set manifest {}
foreach path [list designs/$design.json design.json] {
    if {![file exists $path]} continue
    set channel [open $path]
    set candidate [json::json2dict [read $channel]]
    close $channel
    if {[dict get $candidate top] eq $top_module} {
        set manifest $candidate
        break
    }
}
if {[llength $manifest]} {
    set files [dict get $manifest files]
    if {[dict exists $manifest inc] && [dict get $manifest inc] ne "null"} {
        set incdirs [dict get $manifest inc]
    }
    if {[dict exists $manifest defines] && [dict get $manifest defines] ne "null"} {
        set defines [dict get $manifest defines]
    }
} else {
    foreach pattern $rtl_fallback {
        lappend files {*}[lsort [glob -nocomplain $pattern]]
    }
}

set sources {}
foreach file $files {
    set skip 0
    foreach pattern $rtl_exclude {
        if {[string match $pattern $file]} { set skip 1 }
    }
    if {!$skip} { lappend sources $file }
}
if {![llength $sources]} { error "synth: no RTL for $design" }

# ============================================================================
# Cells, macros and hardened blocks as black boxes
# ============================================================================

set libs [corner_libs slow]
foreach lib $libs {
    read_liberty -lib $lib
}
foreach view $blackboxes {
    read_liberty -lib $view
}

set slang_args [list --top $top_module]
foreach dir $incdirs {
    lappend slang_args -I $dir
}
if {[llength $defines]} {
    dict for {name value} $defines {
        lappend slang_args -D $name=$value
    }
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $top_module

# Assertions stay in simulation
chformal -remove

# ============================================================================
# Generic synthesis
# ============================================================================

# Registers that drive output ports can be kept apart (keep_port_registers).
# Merged, one generation register drove the response ports of all eight
# lanes along the west edge, and each response missed its budget.
if {[info exists keep_port_registers] && $keep_port_registers} {
    synth -top $top_module -flatten -noabc -run :coarse
    yosys proc
    flatten
    opt_clean
    setattr -set keep 1 o:* %ci3 t:\$dff t:\$adff %u %i
    synth -top $top_module -flatten -noabc -run coarse:
} else {
    synth -top $top_module -flatten -noabc
}
opt_clean -purge

# Flops are named after the nets they drive, so the netlist, the layout and
# the equivalence check keep the RTL's register names.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*FF_*}
tee -o $out/reports/synth_generic.txt stat

# ============================================================================
# Mapping
# ============================================================================

set seq_lib [lsearch -inline -glob $libs *SEQ_LVT_SS*]
dfflibmap -liberty $seq_lib -dont_use DFFHQx4* -dont_use DFFASRHQN* -dont_use SDF*

set abc_args {}
foreach lib $libs {
    if {[string match *fakeram* $lib]} continue
    lappend abc_args -liberty $lib
}
foreach cell $dont_use_cells {
    lappend abc_args -dont_use $cell
}
abc {*}$abc_args -D $core_period
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
setundef -zero
opt_clean -purge
select -assert-none {t:$mem*}
check -assert

# ============================================================================
# Reports and netlist
# ============================================================================

set liberty_args {}
foreach lib $libs {
    lappend liberty_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args

# Flavour mix
set counts {}
foreach {label pattern} {slvt *_ASAP7_75t_SL lvt *_ASAP7_75t_L rvt *_ASAP7_75t_R all *} {
    tee -q -o $out/reports/count.txt select -count t:$pattern
    set channel [open $out/reports/count.txt]
    regexp {(\d+) objects} [read $channel] -> number
    close $channel
    dict set counts $label $number
}
file delete $out/reports/count.txt
set slvt_share [expr {double([dict get $counts slvt]) / [dict get $counts all]}]
puts [format "cells %d, LVT %d, RVT %d, SLVT %d (%.1f%%)" [dict get $counts all] \
    [dict get $counts lvt] [dict get $counts rvt] [dict get $counts slvt] [expr {100 * $slvt_share}]]
if {$slvt_share > $slvt_limit} {
    error "synth: SLVT share [format %.1f%% [expr {100 * $slvt_share}]] is over the limit"
}

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
