# Scratch session: the tie nets routed among held special wiring, from the DEF

source $::env(FLOW_DIR)/setup.tcl

# The tool's own options, where the chosen tool has any
set tie_route_options {}
proc marker_check {report} {
    drt::check_drc -output_file $report
}
if {[info exists ::env(SPARE_HOOKS)] && $::env(SPARE_HOOKS) ne ""} {
    source $::env(SPARE_HOOKS)
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $results/8_2_held.def
set block [ord::get_db_block]

file mkdir $results/reports

# Only the tie nets are ordinary nets here
set ties 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {![regexp {^spare_m[0-9]+_(lo|hi)[0-9]+$} [$net getName]]} { error "spare: ordinary net [$net getName] in the scratch session" }
    incr ties
}
puts "spare: $ties tie nets to route"

# The ties stay on the lowest layers, next to their pins
set_routing_layers -signal M2-M4
global_route -congestion_report_file $results/reports/8_2_congestion.rpt -allow_congestion
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 {*}$tie_route_options \
    -output_drc $results/reports/8_2_route_drc.rpt -droute_end_iter 64 -verbose 1
route_checks
write_def $results/8_2_routed.def

set channel [open $results/reports/8_2_route_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "spare: tie nets routed, $markers router markers"
if {$markers} {
    error "routing the tie nets left $markers violations"
}
