# ECO on the final database. FLOW_ECO_EDITS names a script of edits (odb or resizer commands) that lists the nets
# it rewired in eco_nets.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
read_design $results/6_final.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

remove_fillers
global_route -start_incremental

# Unchanged cells stay where they are; only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set eco_nets {}
source $::env(FLOW_ECO_EDITS)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Rewired nets lose their wires and are routed again
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $results/reports/7_eco_drc.rpt
# Each threshold flavour has its own implant, so every flavour brings its own fill
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect

save_stage 7_eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/7_eco.spef
read_spef $results/7_eco.spef
report_stage 7_eco
