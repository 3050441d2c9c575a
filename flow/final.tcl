# Fill, final checks and the DEF for the GDS merge

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
read_design $results/5_route.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
add_shift_mode

# Each threshold flavour has its own implant, so every flavour brings its own fill
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

# M8 and M9 have no resistance in the platform's tables, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_stage 6_final
save_stage 6_final
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc
