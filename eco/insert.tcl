# ECO, first stage: the patched cones go into the routed 1.0 database, beside cells that stay where they are

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/scan.tcl
read_design $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $results/cones.tcl

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set fill_before [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^(FILLER|DECAP)}]]
remove_fillers

# The database keeps a register's brackets escaped, as the netlist reader left them
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Nets of the patch
proc patch_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$::block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
            return $net
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco: no port $name" }
            return [$bterm getNet]
        }
        pin {
            set inst [$::block findInst [db_name $name]]
            if {$inst eq "NULL"} { error "eco: no instance $name in the database" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco: $name/$pin drives no net" }
            return $net
        }
    }
    error "eco: reference $reference"
}

# Gates of the cones
set new_insts {}
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend new_insts $inst
}

# New registers as scan flops, and changed ones rewired at D. What drove the old D and nothing reads any more
# goes, gate by gate.
set scan_enable_port [[$block findBTerm dft_scan_en] getNet]
set new_flops {}
set old_inputs {}
foreach entry $eco_registers {
    lassign $entry name master_name pins kind
    if {$kind eq "added"} {
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
            error "eco: register $name is a $master_name, which has no scan twin"
        }
        set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] [db_name $name]]
        lappend new_flops $inst
        lappend new_insts $inst
    } else {
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL"} { error "eco: no register $name in the database" }
        set old [[$inst findITerm D] getNet]
        [$inst findITerm D] disconnect
        lappend old_inputs [$old getName]
    }
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
}

proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

set removed {}
set touched $old_inputs
set work $old_inputs
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [net_loads $net]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG|TIE)} [$master getName]]} continue
    set dead 1
    set inputs {}
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
            if {[net_loads $other]} { set dead 0 }
        } else {
            lappend inputs [$other getName]
        }
    }
    if {!$dead} continue
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
    lappend work {*}$inputs
    lappend touched {*}$inputs
}
puts "eco: [llength $eco_cells] gates and [llength $new_flops] registers added, [expr {[llength $eco_registers] - [llength $new_flops]}] registers rewired, [llength $removed] gates removed"

# First places: each new cell at the mean of the cells it connects to, the fixed ones holding still
set fixed {}
foreach inst $new_insts {
    dict set position [$inst getName] {}
}
proc pin_anchor {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::position [$inst getName]]} { return [list new [$inst getName]] }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    return [list fixed [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}
set neighbours {}
foreach inst $new_insts {
    set anchors {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        # A wide net pulls toward its driver alone
        if {[llength $others] > 8} {
            set driver [net_driver $net]
            set others [expr {$driver eq "" || $driver eq $iterm ? {} : [list $driver]}]
        }
        foreach other $others {
            lappend anchors [pin_anchor $other]
        }
    }
    dict set neighbours [$inst getName] $anchors
}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_insts {
    dict set position [$inst getName] $middle
}
for {set round 0} {$round < 60} {incr round} {
    foreach inst $new_insts {
        set name [$inst getName]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach anchor [dict get $neighbours $name] {
            if {[lindex $anchor 0] eq "fixed"} {
                lassign $anchor - x y
            } else {
                lassign [dict get $position [lindex $anchor 1]] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} {
            dict set position $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $new_insts {
    $inst setLocation {*}[dict get $position [$inst getName]]
    $inst setPlacementStatus PLACED
}

# Every 1.0 cell is locked while the new ones are legalized
proc legalize_new {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::before [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize_new

# Clock of each new flop: the nearest leaf net of its own domain's tree with fewer than 32 loads. The domain is
# that of the registers of the same block of the design.
proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}
proc net_centre {net} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    return [list [expr {$sum_x / max(1, $count)}] [expr {$sum_y / max(1, $count)}]]
}

set leaf_nets {}
set enable_nets {}
set domain_of_block {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || ![dict exists $before [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set root [clock_root $inst]
    dict set leaf_nets [$clock getName] $root
    dict set enable_nets [[$inst findITerm SE] getNet] 1
    set part [lindex [split [$inst getName] .] 0]
    if {![dict exists $domain_of_block $part]} { dict set domain_of_block $part $root }
}
set chain_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && [dict exists $before [$inst getName]]} {
        lappend chain_flops [list $inst [clock_root $inst]]
    }
}
set leaf_centres {}
foreach name [dict keys $leaf_nets] {
    dict set leaf_centres $name [net_centre [$block findNet $name]]
}
set enable_centres {}
foreach net [dict keys $enable_nets] {
    dict set enable_centres $net [net_centre $net]
}

set scan_links {}
foreach flop $new_flops {
    set part [lindex [split [$flop getName] .] 0]
    if {![dict exists $domain_of_block $part]} { error "eco: no registers of $part in the database" }
    set root [dict get $domain_of_block $part]
    lassign [$flop getLocation] x y

    set best ""
    set best_distance 0
    dict for {name net_root} $leaf_nets {
        if {$net_root ne $root} continue
        set net [$block findNet $name]
        if {[net_loads $net] >= 32} continue
        lassign [dict get $leaf_centres $name] net_x net_y
        set length [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $length < $best_distance} {
            set best $net
            set best_distance $length
        }
    }
    if {$best eq ""} { error "eco: no leaf net of $root under 32 loads for [$flop getName]" }
    [$flop findITerm CLK] connect $best
    lappend touched [$best getName]

    set best ""
    dict for {net centre} $enable_centres {
        if {[net_loads $net] >= 32} continue
        lassign $centre net_x net_y
        set length [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $length < $best_distance} {
            set best $net
            set best_distance $length
        }
    }
    if {$best eq ""} { error "eco: no scan-enable net under 32 loads for [$flop getName]" }
    [$flop findITerm SE] connect $best
    lappend touched [$best getName]

    # Into the nearest chain of the same tree, ahead of a 1.0 flop that no new flop precedes yet
    set best ""
    foreach entry $chain_flops {
        lassign $entry inst inst_root
        if {$inst_root ne $root || [dict exists $scan_links [$inst getName]]} continue
        set length [distance $inst $x $y]
        if {$best eq "" || $length < $best_distance} {
            set best $inst
            set best_distance $length
        }
    }
    if {$best eq ""} { error "eco: no chain of $root near [$flop getName]" }
    set scan_in [[$best findITerm SI] getNet]
    [$best findITerm SI] disconnect
    [$flop findITerm SI] connect $scan_in
    [$best findITerm SI] connect [[$flop findITerm QN] getNet]
    dict set scan_links [$best getName] [$flop getName]
    lappend touched [$scan_in getName]
}
puts "eco: [llength $new_flops] flops clocked and stitched ahead of [join [lrange [dict keys $scan_links] 0 3] {, }] and others"

# Nets whose pins changed lose their wires, to be routed again with the new ones
set rerouted {}
foreach name $touched {
    if {[$block findNet $name] ne "NULL"} { dict set rerouted $name 1 }
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set rerouted [$net getName] 1 }
    }
}
set channel [open $results/eco_nets.txt w]
puts $channel [join [lsort [dict keys $rerouted]] \n]
close $channel
set channel [open $results/eco_cells.txt w]
foreach inst $new_insts { puts $channel "added [$inst getName] [[$inst getMaster] getName]" }
foreach name $removed { puts $channel "removed $name" }
close $channel

puts "eco: [dict size $rerouted] nets to route again, fill $fill_before cells taken out"
write_db $results/7_1_insert.odb
