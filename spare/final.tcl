# The spliced layout read back: spares held, checks, extraction and the final views

source $::env(FLOW_DIR)/setup.tcl

# The tool's own options, where the chosen tool has any
set tie_route_options {}
proc marker_check {report} {
    drt::check_drc -output_file $report
}
if {[info exists ::env(SPARE_HOOKS)] && $::env(SPARE_HOOKS) ne ""} {
    source $::env(SPARE_HOOKS)
}
source $::env(FLOW_DIR)/report.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $results/8_2_ties.def
set block [ord::get_db_block]
set_mode func
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
add_shift_mode

# Spares and their ties are left alone by any later repair
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
puts "spare: $spares spare cells set dont-touch"
check_placement

# Router markers over the whole layout, and opens
marker_check $results/reports/8_3_route_drc.rpt
route_checks

# M8 and M9 have no resistance in the platform's tables, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

set final $results/final
file mkdir $final
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/6_final.spef
read_spef $final/6_final.spef
report_stage 8_spare
write_db $final/6_final.odb
write_def $final/6_final.def
write_verilog $final/6_final.v
write_sdc $final/6_final.sdc

set channel [open $results/reports/8_3_route_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "spare: $markers router markers on the final layout"
if {$markers} {
    error "the final layout has $markers router markers"
}
