# ============================================================================
# views_arc_shifted.tcl : slice model with one output arc 20 ps late
# ============================================================================

# Reads the Liberty file CASE_SOURCE and writes CASE_OUT with 20 ps added to
# every entry of the rising cell delay of res_valid's first arc, which is
# the late one. Run with tclsh.
# check_views.tcl must fail on it at every corner, at res_valid rise.
set channel [open $::env(CASE_SOURCE)]
set text [read $channel]
close $channel

set pin   [string first {pin("res_valid")} $text]
set table [string first {cell_rise(} $text $pin]
set start [string first {values("} $text $table]
set end   [string first {")} $text $start]
if {$pin < 0 || $table < 0 || $start < 0 || $end < 0} {
    error "no cell_rise table of res_valid in $::env(CASE_SOURCE)"
}

set first [expr {$start + [string length {values("}]}]
set values {}
foreach value [split [string range $text $first [expr {$end - 1}]] ,] {
    lappend values [format %.5f [expr {$value + 20.0}]]
}
set text [string replace $text $first [expr {$end - 1}] [join $values ,]]

set channel [open $::env(CASE_OUT) w]
puts -nonewline $channel $text
close $channel
puts "res_valid cell_rise now [join $values {, }]"
