# Holds the placed poolet_rxe to its floorplan and scan targets. Run in openroad:
#   openroad -exit -no_init scripts/check_floorplan.tcl   (CHECK_DEF names the DEF, default build/flow/3_place.def)

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/3_place.def"}]

# Targets
set aspect 1.5
# the outline frozen with the RTL, in um
set frozen_outline {165.456 248.13}
set utilization_range {0.55 0.75}
set macro_halo 2.0
set pin_channel_least 10.0
set row_gap_range {2.0 3.0}
set scan_chains 32
set synchronizer_first_stage {sync\.first_stage}
set routing_layers {M2 M7}
set pin_layers {left {M4 M6} right {M4 M6} top {M5 M7} bottom {M5 M7}}
set pin_sides {
    left {^fab_ ^core_clk$ ^core_rst_n$}
    right {^d2d_ ^link_clk$ ^link_rst_n$}
    top {^cfg_ ^ring_clk$ ^ring_rst_n$}
    bottom {^dft_ ^scan_clk$}
}

set misses 0
proc miss {text} {
    puts "MISS $text"
    incr ::misses
}

if {![file exists $def_file]} {
    puts "MISS no placed DEF at $def_file"
    exit 1
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} { expr {$value / $::dbu} }
proc rect_of {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
proc box_of {inst} { rect_of [$inst getBBox] }

# Outline and utilization
lassign [rect_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
lassign $frozen_outline frozen_width frozen_height
if {abs($die_width - $frozen_width) > 0.001 || abs($die_height - $frozen_height) > 0.001} {
    miss [format "outline %.3f x %.3f um is not the frozen %.3f x %.3f um" $die_width $die_height $frozen_width $frozen_height]
}
if {abs($die_height / $die_width - $aspect) > 0.01} {
    miss [format "outline %.3f x %.3f um is not %.1f times as tall as wide" $die_width $die_height $aspect]
}
lassign [rect_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        miss "[$inst getName] is not placed"
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set utilization [expr {$used / $core_area}]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
    miss [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}
puts [format "outline %.3f x %.3f um, utilization %.1f%%, %d cells and taps, %d macros" $die_width $die_height \
    [expr {100 * $utilization}] [llength $cells] [llength $macros]]

# Macros: where the pin edge lies after orientation (the kit macros have all signal pins on their west edge)
proc pin_edge {inst} {
    switch [$inst getOrient] {
        R0 - MX { return west }
        MY - R180 { return east }
        default { return other }
    }
}

set banks {}
set buffers {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        miss "[$inst getName] lies outside the core"
    }
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { lappend banks $inst }
        fakeregfile_128x64 { lappend buffers $inst }
        default { miss "unexpected macro [$inst getName]" }
    }
}

# Metadata banks flank the tracker with their pins facing it
if {[llength $banks] != 4} {
    miss "[llength $banks] metadata SRAMs, not 4"
} else {
    set centres [lmap inst $banks { expr {([lindex [box_of $inst] 0] + [lindex [box_of $inst] 2]) / 2} }]
    set middle [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2}]
    foreach inst $banks centre $centres {
        set wanted [expr {$centre < $middle ? "east" : "west"}]
        if {[pin_edge $inst] ne $wanted} {
            miss "[$inst getName] faces [pin_edge $inst], not $wanted toward the tracker"
        }
    }
}

# Buffer column: four rows of four, outgoing rows north, back-to-back pairs with pins on channels
if {[llength $buffers] != 16} {
    miss "[llength $buffers] tile buffer SRAMs, not 16"
}
set rows {}
foreach inst $buffers {
    dict lappend rows [format %.3f [lindex [box_of $inst] 1]] $inst
}
set row_bottoms [lsort -real -decreasing [dict keys $rows]]
if {[llength $row_bottoms] != 4} {
    miss "tile buffer SRAMs stand in [llength $row_bottoms] rows, not 4"
}
set previous_bottom ""
set row_index 0
foreach bottom $row_bottoms {
    set members [lsort -command {apply {{a b} {
        expr {[lindex [box_of $a] 0] < [lindex [box_of $b] 0] ? -1 : 1}
    }}} [dict get $rows $bottom]]
    if {[llength $members] != 4} {
        miss "row at y $bottom holds [llength $members] SRAMs"
        continue
    }
    set direction [expr {$row_index < 2 ? "outgoing" : "arriving"}]
    foreach inst $members {
        if {![regexp -nocase $direction [$inst getName]]} {
            miss "[$inst getName] stands in an $direction row"
        }
    }
    set faces [lmap inst $members { pin_edge $inst }]
    if {$faces ne {west east west east}} {
        miss "row at y $bottom faces $faces, not back-to-back pairs"
    }
    set channel [expr {[lindex [box_of [lindex $members 2]] 0] - [lindex [box_of [lindex $members 1]] 2]}]
    if {$channel < $pin_channel_least} {
        miss [format "pin channel of %.2f um between the pairs of row at y %s" $channel $bottom]
    }
    if {$previous_bottom ne ""} {
        set gap [expr {$previous_bottom - [lindex [box_of [lindex $members 0]] 3]}]
        lassign $row_gap_range least most
        if {$gap < $least - 0.01 || $gap > $most + 0.01} {
            miss [format "gap of %.2f um between buffer rows at y %s" $gap $bottom]
        }
    }
    set previous_bottom $bottom
    incr row_index
}

# Keep-outs: no cell inside a macro's halo
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] \
                      [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]]
    set inside 0
    foreach cell $cells {
        lassign [box_of $cell] cx0 cy0 cx1 cy1
        if {$cx1 > [lindex $keepout 0] && $cx0 < [lindex $keepout 2] && $cy1 > [lindex $keepout 1] && $cy0 < [lindex $keepout 3]} {
            incr inside
        }
    }
    if {$inside} {
        miss "$inside cells inside the keep-out of [$inst getName]"
    }
}

# Pins: side and layer, supply pins on M9, byte lanes beside their SRAM
proc side_of {x y} {
    set tolerance 0.5
    if {$x <= $::die_x0 + $tolerance} { return left }
    if {$x >= $::die_x1 - $tolerance} { return right }
    if {$y >= $::die_y1 - $tolerance} { return top }
    if {$y <= $::die_y0 + $tolerance} { return bottom }
    return inside
}

set lane_spans {}
foreach inst $buffers {
    if {[regexp {\[(\d+)\\?\]} [lindex [regexp -all -inline {\[\d+\\?\]} [$inst getName]] end] -> lane]} {
        lassign [box_of $inst] x0 y0 x1 y1
        set bus [expr {[regexp -nocase outgoing [$inst getName]] ? {fab_in_data d2d_tx_payload} : {fab_out_data d2d_rx_payload}}]
        foreach name $bus {
            dict set lane_spans $name $lane [list $y0 $y1]
        }
    }
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set x [expr {([microns [$shape xMin]] + [microns [$shape xMax]]) / 2}]
            set y [expr {([microns [$shape yMin]] + [microns [$shape yMax]]) / 2}]
            if {[$net getSigType] in {POWER GROUND}} {
                if {$layer ne "M9"} { miss "supply pin $name on $layer" }
                continue
            }
            set side [side_of $x $y]
            set wanted ""
            dict for {edge patterns} $pin_sides {
                foreach pattern $patterns {
                    if {[regexp $pattern $name]} { set wanted $edge }
                }
            }
            if {$side ne $wanted} {
                miss "pin $name on the $side edge, not $wanted"
            } elseif {$layer ni [dict get $pin_layers $side]} {
                miss "pin $name on $layer"
            }
            if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && [dict exists $lane_spans $bus]} {
                lassign [dict get $lane_spans $bus [expr {$bit / 64}]] low high
                # a pin centred on the row's edge is in it; 5 nm absorbs the rounding of microns
                if {$y < $low - 0.005 || $y > $high + 0.005} {
                    miss [format "pin %s at y %.2f is outside its SRAM row %.2f to %.2f" $name $y $low $high]
                }
            }
        }
    }
}

# Scan chains: from each scan input through SI and QN, lockup latches and repair buffers, to the scan output of the
# same number
proc reach {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {($pin eq "SI" && [regexp {^SDFH} $master]) || ($pin eq "D" && [regexp {^DLL} $master])} {
                lappend found [list cell $inst]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return $found
}

set on_chain 0
set chains_found 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "dft_scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set last ""
    set ends 0
    while {$net ne "NULL"} {
        set next "NULL"
        foreach entry [reach $net] {
            lassign $entry kind item
            if {$kind eq "cell" && $next eq "NULL"} { set next $item }
            if {$kind eq "port" && $item eq "dft_scan_out\[$chain\]"} { set ends 1 }
        }
        if {$next eq "NULL" || $ends} break
        if {[regexp {^SDFH} [[$next getMaster] getName]]} {
            incr length
            set last $next
            set net [[$next findITerm QN] getNet]
        } else {
            set net [[$next findITerm Q] getNet]
        }
    }
    if {!$length || !$ends} {
        miss "chain $chain does not run from dft_scan_in\[$chain\] to dft_scan_out\[$chain\]"
        continue
    }
    incr chains_found
    incr on_chain $length
    if {[regexp $synchronizer_first_stage [$last getName]]} {
        miss "chain $chain ends on synchronizer first stage [$last getName]"
    }
}
source [file join [file dirname [info script]] spare_flops.tcl]
set tied_spares [tied_spare_flops $block]
set scan_flops 0
foreach inst $cells {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![dict exists $tied_spares [$inst getName]]} {
        incr scan_flops
    }
}
if {$on_chain != $scan_flops} {
    miss "$on_chain of $scan_flops scan flops lie on the chains"
}
puts "$chains_found of $scan_chains chains, $on_chain scan flops on them, [dict size $tied_spares] tied spare flops\
    left out"

# Routing layers that the flow's stages give the router: M8 and M9 carry the grid alone
set stages 0
foreach script [lsort [glob -nocomplain flow/*.tcl]] {
    set channel [open $script]
    set text [read $channel]
    close $channel
    foreach {line low high} [regexp -all -inline {set_routing_layers -signal (M\d+)-(M\d+)} $text] {
        incr stages
        if {[list $low $high] ne $routing_layers} {
            miss "[file tail $script] routes signals on $low to $high, not [join $routing_layers { to }]"
        }
    }
}
if {!$stages} {
    miss "no stage of flow/ sets the signal routing layers"
}

if {$misses} {
    puts "FLOORPLAN CHECK FAILED: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
