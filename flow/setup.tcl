# Libraries, corners and parasitics shared by every stage

set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS_DIR)
set_thread_count $::env(FLOW_THREADS)

# Slow corner for setup, fast for hold. The SRAMs have one typical view, which serves both. A session that writes
# one corner's timing view sets flow_corners to that corner alone.
if {![info exists flow_corners]} {
    set flow_corners {slow fast}
}
define_corners {*}$flow_corners
set corner_libraries {}
foreach {corner tag} {slow SS fast FF} {
    if {$corner ni $flow_corners} continue
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
    }
    lappend files $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
    foreach file $files {
        read_liberty -corner $corner $file
    }
    dict set corner_libraries $corner $files
}

# The functional constraints get a mode of their own, so that a later read_sdc -mode adds to them instead of
# taking the place of the default mode
proc read_design {database} {
    read_db $database
    set_mode func
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
}

# Shift mode at both corners, for hold repair on the scan paths that the functional constraints leave untimed
# (scan inputs, the scan-enable tree, and paths between clock domains that share scan_clk while shifting). The
# constraints are read again once the scenes exist and the clocks are propagated, since the port budgets follow
# the tree.
proc add_shift_mode {} {
    read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
    foreach corner {slow fast} {
        define_scene shift_$corner -mode shift -liberty [dict get $::corner_libraries $corner]
    }
    set_mode shift
    set_propagated_clock [all_clocks]
    read_sdc $::env(FLOW_SHIFT_SDC)
    set_mode func
    set ::shift_mode 1
}

# A buffer between each switching port and the logic. buffer_ports leaves out ports under case analysis (test
# mode, scan enable and scan_clk, which switch in the test modes), and later repairs can take a port's buffer
# away again. The functional clock ports meet the root buffers of their trees.
proc buffer_bare_ports {} {
    set count 0
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk link_clk ring_clk}} continue
        set loads {}
        set driver ""
        foreach iterm [$net getITerms] {
            set cell [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal]} { set driver $cell } else { lappend loads $cell }
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            if {$driver eq "" || [regexp {^(BUF|INV)} $driver]} continue
        } elseif {![llength $loads] || ([llength $loads] == 1 && [regexp {^(BUF|INV)} [lindex $loads 0]])} {
            continue
        }
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buffer -net_name port_net
        incr count
    }
    puts "ports: $count buffered beyond buffer_ports"
}

# Design rules with the test pins free. The functional constraints, under which this repair runs, hold scan enable
# and test mode by case analysis and scan_clk low, so the timer computes no slew on their nets and repair leaves
# them alone, yet all three switch on the tester (scan_clk runs from the south edge to all three clock muxes). The
# case analysis is lifted for the repair and the functional constraints are read again after it. The slew margin
# allows for the difference between the flow's wire estimates and extracted wires at the slow corner.
proc repair_design_rules {} {
    unset_case_analysis [get_ports {dft_scan_en dft_test_mode scan_clk}]
    repair_design -slew_margin 20
    read_sdc $::env(FLOW_SDC)
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

# Cells that pin access or scan rule out
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* ICG*}

# Options and checks that only the chosen place-and-route tool has
set cts_options {}
proc route_checks {} {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
