# ECO, second stage: repair with both modes at both corners, then incremental routing, fill and extraction

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
read_design $results/7_1_insert.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
add_shift_mode

# Cells of 1.0 keep their place and size; repair may only add buffers and size the new cells
set added {}
set channel [open $results/eco_cells.txt]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "added"} { dict set added [lindex $line 1] 1 }
}
close $channel
set before {}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} {
        dict set before [$inst getName] 1
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}

source $::env(FLOW_DIR)/routing_layers.tcl
global_route -congestion_report_file $results/reports/7_2_congestion.rpt
estimate_parasitics -global_routing
report_stage 7_2_inserted
global_route -start_incremental

# The flow's own margins: 10 ps of setup over the slack that detailed routing takes at global route, and
# 10 ps of hold, with scan inputs held to 20 as in the main flow
repair_design_rules
repair_timing -setup -setup_margin 10
repair_design_rules
set scan_inputs [get_ports {dft_trigger dft_scan_in[*]}]
set_mode shift
set_input_delay {*}[at_mean_arrival scan_clk] -min -10 $scan_inputs
set_mode func
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
set_mode shift
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $scan_inputs
set_mode func

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/reports/7_2_congestion_after.rpt
estimate_parasitics -global_routing
report_stage 7_2_repaired

# Nets with a new pin or a lost one are routed again from scratch
set rerouted {}
set channel [open $results/eco_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
    dict set rerouted $name 1
}
close $channel
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set rerouted [$net getName] 1 }
    }
}
set count 0
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    incr count
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set channel [open $results/eco_rerouted.txt w]
puts $channel [join [lsort [lmap name [dict keys $rerouted] { expr {[$block findNet $name] eq "NULL" ? [continue] : $name} }]] \n]
close $channel
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added in all, $count nets routed again"

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $results/reports/7_3_route_drc.rpt -droute_end_iter 64 -verbose 1

# Markers are repaired in rounds, as in the main flow: the nets that a marker names are routed again
proc marker_nets {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set names {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS} && $name ni $names} { lappend names $name }
    }
    return $names
}
for {set round 1} {$round <= 3} {incr round} {
    set names [marker_nets $results/reports/7_3_route_drc.rpt]
    if {![llength $names]} break
    puts "route repair round $round: [llength $names] nets rerouted: [join [lrange $names 0 9] { }]"
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $results/reports/7_3_route_drc.rpt -droute_end_iter 64 -verbose 1
}
route_checks

# Fill for every threshold flavour, as in the main flow
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
}
filler_placement $fillers
global_connect
check_placement

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

# The final views take the main flow's names, in a folder of their own, so that the checks and the hand-off read
# either layout alike
set final $results/final
file mkdir $final
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/6_final.spef
read_spef $final/6_final.spef
report_stage 7_eco
write_db $final/6_final.odb
write_def $final/6_final.def
write_verilog $final/6_final.v
write_sdc $final/6_final.sdc

set channel [open $results/reports/7_3_route_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
if {$markers} {
    error "detailed routing left $markers violations"
}
