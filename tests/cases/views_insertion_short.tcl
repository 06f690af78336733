# ============================================================================
# views_insertion_short.tcl : top model without the slices' clock insertion
# ============================================================================

# Reads the Liberty file CASE_SOURCE and writes CASE_OUT with 200 ps taken
# from the latest core_clk insertion (max_clock_tree_path), about what the
# slices' own tree adds at SS. Run with tclsh.
# check_views.tcl must fail on it with LEVEL=birzai_elm at core_clk
# insertion, late.
set channel [open $::env(CASE_SOURCE)]
set text [read $channel]
close $channel

set pin   [string first {pin("core_clk")} $text]
set arc   [string first {timing_type : max_clock_tree_path;} $text $pin]
set close [string first {pin(} $text [expr {$pin + 1}]]
if {$pin < 0 || $arc < 0 || ($close >= 0 && $arc > $close)} {
    error "no max_clock_tree_path arc of core_clk in $::env(CASE_SOURCE)"
}

set position $arc
foreach table {cell_rise cell_fall} {
    set start [string first {values("} $text [string first "$table\(" $text $position]]
    set first [expr {$start + [string length {values("}]}]
    set end   [string first {")} $text $first]
    set value [format %.5f [expr {[string range $text $first [expr {$end - 1}]] - 200.0}]]
    set text  [string replace $text $first [expr {$end - 1}] $value]
    puts "core_clk max_clock_tree_path $table now $value"
    set position $end
}

set channel [open $::env(CASE_OUT) w]
puts -nonewline $channel $text
close $channel
