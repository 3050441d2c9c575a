# Clock trees

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/report.tcl
read_design $results/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins leave the tree builder, which would put them on a macro tree of their own clocked well ahead of
# the flops. They are hung on the nearest leaf of their own domain's register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} continue
        lappend sram_clocks [list $iterm [net_root [$iterm getNet]]]
        $iterm disconnect
    }
}

# Tree wires are estimated on M5, which the trunk uses, not at the platform's average clock wire
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$cts_options

# Each SRAM clock pin joins the leaf net of the nearest register on the same root. The tree builder may copy a
# root gate, so roots are told apart by the nets that feed them.
proc root_key {cell_name} {
    set cell [$::block findInst $cell_name]
    set nets {}
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
    return [lsort $nets]
}

set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set root [clock_root $inst]
    if {$root eq ""} continue
    dict lappend leaves [root_key $root] [list {*}[$inst getLocation] [[$inst findITerm CLK] getNet]]
}

# Fanout limit of the constraints, which the net that feeds each SRAM clock buffer must keep
set max_fanout 32
foreach entry $sram_clocks {
    lassign $entry iterm root
    set pin_box [$iterm getBBox]
    set sram_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set sram_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set candidates {}
    foreach leaf [dict get $leaves [root_key $root]] {
        lassign $leaf x y net
        lappend candidates [list [expr {abs($x - $sram_x) + abs($y - $sram_y)}] $net]
    }

    # Each SRAM clock pin gets a buffer of its own beside the leaf driver. Hung straight on a leaf, the pin's load
    # and the wire to the macro edge took the slew at that leaf's registers over the limit. The buffer is fed from
    # the leaf buffer's input, so that it stands in for that buffer: fed from the leaf net, the pins arrived about
    # 30 ps after the latest flop of their domain. The nearest leaf whose feed has room for one more load is taken,
    # since the tree builder fills some of those nets to the fanout limit.
    set best ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        set leaf_driver [[net_driver [lindex $candidate 1]] getInst]
        set feed [lindex $candidate 1]
        if {[regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
            set feed [[$leaf_driver findITerm A] getNet]
        }
        if {[llength [$feed getITerms]] <= $max_fanout} {
            set best $feed
            break
        }
    }
    if {$best eq ""} {
        error "no clock leaf near [$iterm getName] has room for the SRAM clock buffer"
    }
    $iterm connect $best
    lassign [$leaf_driver getLocation] leaf_x leaf_y
    insert_buffer -load_pins [list [$iterm getName]] -buffer_cell BUFx6f_ASAP7_75t_SL \
        -location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]] \
        -buffer_name sram_clock_buffer -net_name sram_clock
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
add_shift_mode

# Scan clock tree
# scan_clk runs from the south edge to the scan side of the three clock multiplexers, a net that the functional
# constraints hold at 0. Its tree is built in shift mode, where the scan side of every multiplexer is open, so the
# branches into the core, link and ring controllers are balanced by what lies behind each multiplexer and not at the
# multiplexers' own pins. The port buffer and earlier repair buffers on the net go first, or the tree builder would
# take them for its sinks.
proc buffers_behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        lappend found $inst {*}[buffers_behind [[$inst findITerm Y] getNet]]
    }
    return $found
}

set scan_buffers [lmap inst [buffers_behind [[$block findBTerm scan_clk] getNet]] { $inst getName }]
if {[llength $scan_buffers]} {
    remove_buffers {*}$scan_buffers
}
set scan_net [[$block findBTerm scan_clk] getNet]

# The tree builder would also resize the functional trees behind the multiplexers to balance scan_clk (core skew went
# from 22 to 36 ps in run flow-12a), so every cell of those trees is held while it runs.
set functional_tree {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF|DLL|DHL|TAP|FILL|DECAP)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] && [llength [get_property $pin clocks]]} {
            lappend functional_tree [$inst getName]
            break
        }
    }
}
set_dont_touch $functional_tree

estimate_parasitics -placement
set_mode shift
clock_tree_synthesis -clk_nets [list [$scan_net getName]] -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} {*}$cts_options
set_mode func
unset_dont_touch $functional_tree

# The functional constraints hold scan_clk at 0, so later repairs see the tree's nets as long signal nets and would
# buffer them again. Its cells and nets are kept as built.
set scan_tree [buffers_behind $scan_net]
if {![llength $scan_tree]} {
    error "no tree was built on scan_clk"
}
set_dont_touch [lmap inst $scan_tree { $inst getName }]
set_dont_touch [concat [$scan_net getName] [lmap inst $scan_tree { [[$inst findITerm Y] getNet] getName }]]
puts "scan clock tree: [llength $scan_tree] buffers, [llength $scan_buffers] earlier buffers removed,\
    [llength $functional_tree] cells of the functional trees held"

# The hold margin covers the difference between the flow's estimates and sign-off's extraction (about 1 ps seen
# on a scan path at the fast corner) and what routing takes off the padded paths
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_stage 4_cts
save_stage 4_cts
