# Stage reports: worst slack by clock at each corner, area, cell counts

# Logic levels of a path, and its delay in cells and in wires
proc path_makeup {path} {
    set levels 0
    set cells 0.0
    set wires 0.0
    set previous ""
    set points [get_property $path points]
    # A register start adds its clock-to-output step, which is no logic level
    set from_register [expr {[string first / [get_full_name [get_property [lindex $points 0] pin]]] >= 0}]
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            lassign $previous previous_pin previous_arrival
            set step [expr {$arrival - $previous_arrival}]
            if {[get_property $pin direction] eq "output"} {
                set cells [expr {$cells + $step}]
                incr levels
            } else {
                set wires [expr {$wires + $step}]
            }
        }
        set previous [list $pin $arrival]
    }
    return [list [expr {max(0, $levels - $from_register)}] $cells $wires]
}

proc report_stage {name} {
    set folder $::results/reports
    file mkdir $folder
    set std_cells 0
    set macros 0
    set registers 0
    set slvt 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
        } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            incr std_cells
            if {[regexp {^(SDFH|DFF)} [$master getName]]} { incr registers }
            if {[string match *_SL [$master getName]]} { incr slvt }
        }
    }
    with_output_to_variable area { report_design_area }
    set summary [list "stage $name" "cells $std_cells" "registers $registers" "macros $macros" [string trim $area] \
        [format "SLVT %d cells (%.1f%%)" $slvt [expr {100.0 * $slvt / max(1, $std_cells)}]]]
    foreach {corner side} {slow max fast min} {
        foreach clock [all_clocks] {
            set paths [find_timing_paths -path_delay $side -corner $corner -to $clock -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} continue
            set path [lindex $paths 0]
            lassign [path_makeup $path] levels cells wires
            lappend summary [format "%s %s %s slack %.1f ps from %s to %s, %d levels, cells %.0f ps, wires %.0f ps" \
                $corner [expr {$side eq "max" ? "setup" : "hold"}] [get_name $clock] [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $levels $cells $wires]
        }
    }
    # Shift mode, where the stage loaded it: hold of scan paths on scan_clk, then both checks from the scan enable
    if {[info exists ::shift_mode]} {
        foreach corner {shift_slow shift_fast} {
            set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} continue
            set path [lindex $paths 0]
            lassign [path_makeup $path] levels cells wires
            lappend summary [format "%s hold scan_clk slack %.1f ps from %s to %s, %d levels, cells %.0f ps, wires %.0f ps" \
                $corner [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]] $levels $cells $wires]
        }
        foreach {corner side} {shift_slow max shift_fast min} {
            set paths [find_timing_paths -from [get_ports dft_scan_en] -path_delay $side -corner $corner \
                -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} continue
            set path [lindex $paths 0]
            lassign [path_makeup $path] levels cells wires
            lappend summary [format "%s %s scan_clk slack %.1f ps from dft_scan_en to %s, %d levels, cells %.0f ps, wires %.0f ps" \
                $corner [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack] \
                [get_full_name [get_property $path endpoint]] $levels $cells $wires]
        }
    }
    set channel [open $folder/$name.rpt w]
    puts $channel [join $summary \n]
    close $channel
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 > $folder/${name}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
        -digits 1 > $folder/${name}_hold.rpt
    puts [join $summary \n]
}
