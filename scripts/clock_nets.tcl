# ============================================================================
# clock_nets.tcl : clock tree nets and pins traced from the ports
# ============================================================================

set clock_ports {core_clk ring_clk}

# Cells that pass the clock on: buffers, inverters, clock gates and any other
# combinational cell (a clock mux or gate). A register, latch or macro pin
# ends the trace.
proc clock_role {iterm} {
    set master [[$iterm getInst] getMaster]
    set name   [$master getName]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return sink
    }
    if {[string match ICG* $name]} {
        return [expr {$pin eq "CLK" ? "gate" : "enable"}]
    }
    if {[$master findMTerm CLK] ne "NULL"} {
        return [expr {$pin eq "CLK" ? "sink" : "data"}]
    }
    return pass
}

# Returns a dict: net name -> {level driver leaf pins}, where pins lists the
# net's instance pins as inst/pin and leaf is 1 when the net reaches a sink
# pin directly. Stops with an error on a missing port or on a clock that
# reaches a register's data pin.
proc trace_clock_nets {block ports} {
    set nets {}
    set queue {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock port $port missing or unconnected"
        }
        lappend queue [list [$bterm getNet] 0 $port]
    }

    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level driver
        set name [$net getName]
        if {[dict exists $nets $name]} continue
        set leaf 0
        set pins {}
        foreach iterm [$net getITerms] {
            set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lappend pins $pin_name
            if {[$iterm isOutputSignal]} continue
            switch [clock_role $iterm] {
                sink {
                    set leaf 1
                }
                data - enable {
                    error "clock net $name reaches the data pin $pin_name"
                }
                gate - pass {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [list [$output getNet] [expr {$level + 1}] $pin_name]
                        }
                    }
                }
            }
        }
        dict set nets $name [list $level $driver $leaf $pins]
    }
    return $nets
}
