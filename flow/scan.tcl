# Scan: swap flops for SDFH after the floorplan, stitch chains by location after a first placement

set scan_chains 32
# Registers that must not end a chain: the first stage of every two-flop synchronizer
set synchronizer_first_stage $::env(FLOW_SYNC_FIRST_STAGE)

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The cell that roots a clock net: the driver reached through buffers, inverters and clock gates. A register
# clocked straight from a port belongs to a clock controller itself and stays out of the chains.
proc net_root {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return "" }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return [$cell getName]
        }
    }
    return ""
}

proc clock_root {inst} {
    return [net_root [[$inst findITerm CLK] getNet]]
}

proc scan_enable_net {} {
    return [[$::block findBTerm dft_scan_en] getNet]
}

proc swap_scan_flops {} {
    set db [ord::get_db]
    set scan_enable [scan_enable_net]
    set swapped 0
    set skipped 0
    foreach inst [$::block getInsts] {
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} continue
        if {[clock_root $inst] eq ""} {
            incr skipped
            continue
        }
        # The scan twin has two more pins, so the cell is made anew under the same name
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $::block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to SDFH, $skipped clock controller flops left plain"
}

# Output net of a pin, made if the pin has none
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# Port net, taken over from any tie cell that held the port constant
proc port_net {port_name} {
    set bterm [$::block findBTerm $port_name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        set driver [net_driver $old]
        if {$driver ne "" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
            set net [odb::dbNet_create $::block "scan_[string map {[ _ ] {}} $port_name]"]
            $bterm connect $net
            if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
                odb::dbInst_destroy [$driver getInst]
                odb::dbNet_destroy $old
            }
            return $net
        }
        return $old
    }
    set net [odb::dbNet_create $::block "scan_[string map {[ _ ] {}} $port_name]"]
    $bterm connect $net
    return $net
}

# Serpentine order over bands of rows, so that each chain stays local
proc by_location {insts} {
    set band [expr {10 * [$::block getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }]
}

proc stitch_scan_chains {} {
    set db [ord::get_db]
    set by_tree {}
    foreach inst [$::block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
        dict lappend by_tree [clock_root $inst] $inst
    }
    set order {}
    foreach tree [lsort [dict keys $by_tree]] {
        lappend order {*}[by_location [dict get $by_tree $tree]]
    }
    set total [llength $order]
    set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
    set lockups 0
    set start 0
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set length [expr {($total - $start) / ($::scan_chains - $chain)}]
        set members [lrange $order $start [expr {$start + $length - 1}]]
        incr start $length

        # A chain never ends on a synchronizer's first stage: move such a register off the end
        set last [expr {[llength $members] - 1}]
        for {set index $last} {$index > 0 && [regexp $::synchronizer_first_stage [[lindex $members $index] getName]]} {incr index -1} {}
        if {$index != $last} {
            set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
        }

        set previous_net [port_net "dft_scan_in\[$chain\]"]
        set previous_root ""
        set previous_clock ""
        foreach inst $members {
            set root [clock_root $inst]
            if {$previous_root ne "" && $root ne $previous_root} {
                # Lockup latch, open while the launching clock is low, where the chain passes to another tree
                set latch [odb::dbInst_create $::block $lockup_master "scan_lockup_${chain}_$lockups"]
                $latch setLocation {*}[$inst getLocation]
                $latch setPlacementStatus PLACED
                [$latch findITerm D] connect $previous_net
                [$latch findITerm CLK] connect $previous_clock
                set previous_net [pin_net [$latch findITerm Q] "scan_lockup_${chain}_${lockups}_q"]
                incr lockups
            }
            [$inst findITerm SI] connect $previous_net
            set previous_net [pin_net [$inst findITerm QN] "scan_[$inst getId]_qn"]
            set previous_root $root
            set previous_clock [[$inst findITerm CLK] getNet]
        }
        set out_bterm [$::block findBTerm "dft_scan_out\[$chain\]"]
        set tail [port_net "dft_scan_out\[$chain\]"]
        foreach iterm [$tail getITerms] { $iterm disconnect }
        $out_bterm disconnect
        odb::dbNet_destroy $tail
        $out_bterm connect $previous_net
    }
    puts "scan: $total flops in $::scan_chains chains, $lockups lockup latches"
}
