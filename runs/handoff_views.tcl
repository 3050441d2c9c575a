# Port timing of the hand-off views, read back in OpenROAD; it gave the figures of runs/handoff_views.rst
# VIEWS=<hand-off folder> OUT=<scratch folder> CORNER=ss|ff SESSION=block|wrapper openroad -exit -no_init handoff_views.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS)
set out $::env(OUT)
set corner $::env(CORNER)
set session $::env(SESSION)
file mkdir $out

# Ports and their budgets in ps: clock, max and min external delay
set budgets {
    fab_in_data[458]      core_clk 300 0
    fab_out_ready         core_clk 300 0
    d2d_rx_header[30]     link_clk 220 25
    d2d_tx_credit         link_clk 220 25
    fab_out_data[250]     core_clk 300 0
    fab_in_ready          core_clk 300 0
    d2d_tx_payload[308]   link_clk 220 25
    d2d_rx_credit         link_clk 220 25
}
set periods {core_clk 677.9 link_clk 625 ring_clk 4000}

# Setup at SS, hold at FF, as sign-off judges them
set delay [dict get {ss max ff min} $corner]

proc port_path {port} {
    if {[get_property [get_ports $port] direction] eq "input"} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $::delay -sort_by_slack]
    } else {
        set paths [find_timing_paths -to [get_ports $port] -path_delay $::delay -sort_by_slack]
    }
    return [lindex $paths 0]
}

# Clock arrival that the budget counts from: the external delay's line less the delay itself
proc budget_origin {port} {
    set report $::out/origin.rpt
    if {[get_property [get_ports $port] direction] eq "input"} {
        report_checks -from [get_ports $port] -path_delay $::delay -digits 2 > $report
        set pattern {(-?[0-9.]+)\s+(-?[0-9.]+)\s+\S\s+input external delay}
    } else {
        report_checks -to [get_ports $port] -path_delay $::delay -digits 2 > $report
        set pattern {(-?[0-9.]+)\s+(-?[0-9.]+)\s+output external delay}
    }
    set file [open $report]
    set text [read $file]
    close $file
    regexp $pattern $text -> external at
    set origin [expr {$at - $external}]
    if {[get_property [get_ports $port] direction] eq "output" && $::delay eq "max"} {
        set origin [expr {$origin - [dict get $::periods [lindex [dict get $::clocks $port] 0]]}]
    }
    return $origin
}

set clocks {}
foreach {port clock max min} $budgets {
    dict set clocks $port [list $clock $max $min]
}

# The block alone: kit cells and SRAM views of the corner, the hand-off netlist
proc read_block {} {
    set platform $::platform
    set tag [string toupper $::corner]
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeregfile_128x64} {
        read_lef $platform/lef/$lef.lef
    }
    foreach vt {LVT RVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_verilog $::views/poolet_rxe.v
    link_design poolet_rxe
}

if {$session eq "mode"} {
    # One mode's hand-off SDC on the hand-off netlist and SPEF: worst slack and what check_setup reports
    set mode $::env(MODE)
    read_block
    if {[info exists ::env(MODE_SDC)]} {
        # The committed SDC instead, for comparison: its port budgets find their register once the tree is built
        set ::clock_tree_built 1
        read_spef $views/poolet_rxe.spef
        read_sdc $::env(MODE_SDC)
        set_propagated_clock [all_clocks]
        set mode $mode.committed
    } else {
        read_sdc $views/poolet_rxe.$mode.sdc
        read_spef $views/poolet_rxe.spef
    }
    check_setup -verbose > $out/check_setup_${mode}_$corner.rpt
    set file [open $out/check_setup_${mode}_$corner.rpt]
    set problems [llength [regexp -all -inline -line {^Warning|^Error|unconstrained|no clock} [read $file]]]
    close $file
    puts [format "MODE %s %s clocks %s setup %.1f hold %.1f check_setup lines %d" $mode $corner \
        [join [lmap clock [all_clocks] {get_name $clock}] ,] [worst_slack -max] [worst_slack -min] $problems]
} elseif {$session eq "block"} {
    read_block

    # First without the port drivers, as the timing model was written, then with them, as sign-off times the block
    set sdc [open $views/poolet_rxe.func.sdc]
    set lines [split [read $sdc] \n]
    close $sdc
    set undriven [open $out/func_undriven.sdc w]
    puts $undriven [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] \n]
    close $undriven
    read_sdc $out/func_undriven.sdc
    read_spef $views/poolet_rxe.spef

    foreach {port clock max min} $budgets {
        set origin [budget_origin $port]
        dict set undriven_slack $port [get_property [port_path $port] slack]
        dict set origins $port $origin
    }
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    foreach {port clock max min} $budgets {
        set path [port_path $port]
        puts [format "BLOCK %s %-20s %s origin %7.1f undriven %7.1f driven %7.1f  %s -> %s" $corner $port $delay \
            [dict get $origins $port] [dict get $undriven_slack $port] [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
} else {
    # The integrator's session: technology, the block's abstract and its timing view, in a wrapper of one instance
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $views/poolet_rxe.lef
    read_liberty $views/poolet_rxe_$corner.lib

    # Abstract against timing view: pins, directions and sides
    set master [[ord::get_db] findMaster poolet_rxe]
    set width [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    set lef_pins {}
    set sides {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        dict set lef_pins $name [string tolower [$mterm getIoType]]
        foreach mpin [$mterm getMPins] {
            set box [lindex [$mpin getGeometry] 0]
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
            if {$name in {VDD VSS}} { set side supply } elseif {$x < 1} { set side west } elseif {$x > $width - 1} { set side east } elseif {$y < 1} { set side south } else { set side north }
            dict incr sides "$side $layer"
        }
    }
    set lib_cell [get_lib_cells poolet_rxe_$corner/poolet_rxe]
    set lib_pins {}
    foreach pin [get_lib_pins -of_objects $lib_cell] {
        set name [get_name $pin]
        if {![dict exists $lef_pins $name] && [llength [lsearch -all -glob [dict keys $lef_pins] "$name\\\[*"]]} continue
        dict set lib_pins $name [get_property $pin direction]
    }
    set missing 0
    foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $lib_pins]]] {
        if {[dict exists $lef_pins $name] && [dict exists $lib_pins $name]} {
            if {[dict get $lef_pins $name] ne [dict get $lib_pins $name]} { puts "DIRECTION $name"; incr missing }
        } elseif {$name ni {VDD VSS}} {
            puts "ONLY_ONE_VIEW $name"
            incr missing
        }
    }
    puts [format "ABSTRACT %s %.3f x %.3f um, %d LEF pins, %d Liberty pins, %d mismatches" $corner $width $height \
        [dict size $lef_pins] [dict size $lib_pins] $missing]
    dict for {key count} $sides { puts "SIDE $key $count" }

    # Wrapper with the block's ports, bus by bus
    set buses {}
    foreach {name direction} $lef_pins {
        if {$name in {VDD VSS}} continue
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
            set top [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit) : $bit}]
            dict set buses $base [list $direction $top]
        } else {
            dict set buses $name [list $direction -1]
        }
    }
    set ports {}
    set connections {}
    dict for {base entry} $buses {
        lassign $entry direction top
        set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
        lappend ports "  ${direction} ${range}$base"
        lappend connections "    .$base\($base\)"
    }
    set wrapper [open $out/rxe_wrapper.v w]
    puts $wrapper "module rxe_wrapper (\n[join $ports ,\n]\n);\n  poolet_rxe u_block (\n[join $connections ,\n]\n  );\nendmodule"
    close $wrapper
    read_verilog $out/rxe_wrapper.v
    link_design rxe_wrapper

    # The chip's view: clocks at the block's pins, the same budgets and uncertainties, no derates of its own
    foreach {clock period} $periods {
        create_clock -name $clock -period $period [get_ports $clock]
        set_clock_uncertainty -setup [dict get {core_clk 20 link_clk 20 ring_clk 100} $clock] [get_clocks $clock]
        set_clock_uncertainty -hold 8 [get_clocks $clock]
    }
    set_propagated_clock [all_clocks]
    foreach {port clock max min} $budgets {
        if {[get_property [get_ports $port] direction] eq "input"} {
            set_input_delay -clock $clock -max $max [get_ports $port]
            set_input_delay -clock $clock -min $min [get_ports $port]
        } else {
            set_output_delay -clock $clock -max $max [get_ports $port]
            set_output_delay -clock $clock -min $min [get_ports $port]
            set_load 4 [get_ports $port]
        }
    }
    foreach {port clock max min} $budgets {
        dict set aligned $port [get_property [port_path $port] slack]
    }

    # Then the neighbours' registers clocked later by the block's own insertion delay, as a chip tree balanced to the
    # block's sinks clocks them: the view's max_clock_tree_path at a sharp edge, read from the file, since the timer
    # keeps no such arc
    set liberty [open $views/poolet_rxe_$corner.lib]
    set text [read $liberty]
    close $liberty
    foreach clock {core_clk link_clk} {
        set at [string first "pin(\"$clock\")" $text]
        set at [string first "max_clock_tree_path" $text $at]
        regexp -start $at {values\("([-0-9.]+)} $text -> insertion
        dict set insertions $clock $insertion
        create_clock -name ${clock}_outside -period [dict get $periods $clock]
        set_clock_latency -source $insertion [get_clocks ${clock}_outside]
        set_clock_uncertainty -setup 20 [get_clocks ${clock}_outside]
        set_clock_uncertainty -hold 8 [get_clocks ${clock}_outside]
    }
    foreach {port clock max min} $budgets {
        if {[get_property [get_ports $port] direction] eq "input"} {
            set_input_delay -clock ${clock}_outside -max $max [get_ports $port]
            set_input_delay -clock ${clock}_outside -min $min [get_ports $port]
        } else {
            set_output_delay -clock ${clock}_outside -max $max [get_ports $port]
            set_output_delay -clock ${clock}_outside -min $min [get_ports $port]
        }
    }
    foreach {port clock max min} $budgets {
        set path [port_path $port]
        puts [format "WRAPPER %s %-20s %s aligned %7.1f balanced %7.1f (insertion %s)" $corner $port $delay \
            [dict get $aligned $port] [get_property $path slack] [dict get $insertions $clock]]
        report_checks -through [get_ports $port] -path_delay $delay -digits 1 -fields {slew cap} \
            > $out/wrapper_${corner}_[regsub -all {[][]} $port _].rpt
    }
}
