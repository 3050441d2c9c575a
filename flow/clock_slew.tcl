# Clock slew on the scan clock's branches to the clock multiplexers
#
# scan_clk runs as a signal net from the south edge to the three clock multiplexers, buffered by the design-rule
# repair against Liberty's limits at the slow corner. The specification bounds clock slew at 60 ps at TT, which
# sign-off's clocks check applies to every clock pin in shift and capture. On flow-9 the branch that feeds the
# core and link multiplexers' scan-side registers and scan clock gates runs about 38 um from its buffer and gave
# 62.9 ps at TT (sign-off run whole-4). Each buffer that drives a multiplexer's scan-side registers takes the SLVT
# flavour of its cell, which has the same footprint and pins, so placement and wires stand; on that branch the
# layout tool's estimate at TT went from 64.7 to 53.4 ps.

proc scan_side_clock_buffers {} {
    set buffers {}
    set registers 0
    foreach inst [$::block getInsts] {
        if {![string match {*clock_mux.u_func_status_sync.first_stage*} [$inst getName]]} continue
        incr registers
        set net [[$inst findITerm CLK] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[regexp {^BUF} [[$driver getMaster] getName]] && [lsearch -exact $buffers $driver] < 0} {
                lappend buffers $driver
            }
        }
    }
    if {$registers != 3} {
        error "clock slew: found $registers scan-side synchronizers of the clock multiplexers, not 3"
    }
    return $buffers
}

foreach buffer [scan_side_clock_buffers] {
    set name [[$buffer getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
    set master [[ord::get_db] findMaster ${stem}SL]
    if {$master eq "NULL"} {
        error "clock slew: no SLVT flavour of $name"
    }
    $buffer swapMaster $master
    puts "clock slew: [$buffer getName] $name -> ${stem}SL"
}
