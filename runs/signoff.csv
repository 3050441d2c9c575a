name,figure,value
poolet_rxe,bench_arriving_sectors_per_kcycle,1000
poolet_rxe,bench_capture_trigger_to_pulse_link_cycles,4
poolet_rxe,bench_core_window_cycles,22705
poolet_rxe,bench_latency_in_ns,6.023
poolet_rxe,bench_latency_in_with_acks_ns,6.399
poolet_rxe,bench_latency_out_ns,6.504
poolet_rxe,bench_link_window_cycles,24754
poolet_rxe,bench_loop_ns,84.74
poolet_rxe,bench_out_loop_ns,85
poolet_rxe,bench_outgoing_sectors_per_kcycle,1001
poolet_rxe,bench_partner_delay_cycles,116
poolet_rxe,bench_partner_fabric_wait_cycles,8
poolet_rxe,bench_sector_credit_waits,3654
poolet_rxe,bench_shift_core_output_changes,1
poolet_rxe,bench_shift_link_output_changes,808
poolet_rxe,bench_shift_output_changes,809
poolet_rxe,bench_tile_credit_waits,220
poolet_rxe,bench_window_core_cycles,8851
poolet_rxe,cell_area_um2,18332.5
poolet_rxe,core_area_um2,40165.9
poolet_rxe,die_area_um2,41054.6
poolet_rxe,excepted_endpoints,22650
poolet_rxe,exceptions,63
poolet_rxe,hold_slack_ns,0.010339
poolet_rxe,max_delays_ns,4.5
poolet_rxe,period_ns,0.6779
poolet_rxe,power_mw,318.225
poolet_rxe,setup_slack_ns,0.015186
poolet_rxe,synth_cells,103118
poolet_rxe,timed_endpoints,161262
poolet_rxe,wire_length_um,966934
poolet_rxe-eco1,bench_arriving_sectors_per_kcycle,1000
poolet_rxe-eco1,bench_capture_trigger_to_pulse_link_cycles,4
poolet_rxe-eco1,bench_core_window_cycles,17141
poolet_rxe-eco1,bench_latency_in_ns,6.706
poolet_rxe-eco1,bench_latency_out_ns,6.509
poolet_rxe-eco1,bench_link_window_cycles,18719
poolet_rxe-eco1,bench_loop_ns,84.74
poolet_rxe-eco1,bench_outgoing_sectors_per_kcycle,1001
poolet_rxe-eco1,bench_partner_delay_cycles,117
poolet_rxe-eco1,bench_sector_credit_waits,2
poolet_rxe-eco1,bench_shift_core_output_changes,1
poolet_rxe-eco1,bench_shift_link_output_changes,808
poolet_rxe-eco1,bench_shift_output_changes,809
poolet_rxe-eco1,bench_tile_credit_waits,5
poolet_rxe-eco1,bench_window_core_cycles,8851
poolet_rxe-eco1,cell_area_um2,18163.9
poolet_rxe-eco1,core_area_um2,40165.9
poolet_rxe-eco1,die_area_um2,41054.6
poolet_rxe-eco1,excepted_endpoints,22612
poolet_rxe-eco1,exceptions,64
poolet_rxe-eco1,hold_slack_ns,0.010088
poolet_rxe-eco1,max_delays_ns,4.5
poolet_rxe-eco1,period_ns,0.6779
poolet_rxe-eco1,power_mw,321.149
poolet_rxe-eco1,setup_slack_ns,0.031864
poolet_rxe-eco1,synth_cells,101695
poolet_rxe-eco1,timed_endpoints,138743
poolet_rxe-eco1,wire_length_um,973157
poolet_rxe-eco2,bench_arriving_sectors_per_kcycle,1000
poolet_rxe-eco2,bench_capture_trigger_to_pulse_link_cycles,4
poolet_rxe-eco2,bench_core_window_cycles,17141
poolet_rxe-eco2,bench_latency_in_ns,6.706
poolet_rxe-eco2,bench_latency_out_ns,6.509
poolet_rxe-eco2,bench_link_window_cycles,18719
poolet_rxe-eco2,bench_loop_ns,84.74
poolet_rxe-eco2,bench_outgoing_sectors_per_kcycle,1001
poolet_rxe-eco2,bench_partner_delay_cycles,117
poolet_rxe-eco2,bench_sector_credit_waits,2
poolet_rxe-eco2,bench_shift_core_output_changes,1
poolet_rxe-eco2,bench_shift_link_output_changes,808
poolet_rxe-eco2,bench_shift_output_changes,809
poolet_rxe-eco2,bench_tile_credit_waits,5
poolet_rxe-eco2,bench_window_core_cycles,8851
poolet_rxe-eco2,cell_area_um2,18659.2
poolet_rxe-eco2,core_area_um2,40165.9
poolet_rxe-eco2,die_area_um2,41054.6
poolet_rxe-eco2,excepted_endpoints,22612
poolet_rxe-eco2,exceptions,64
poolet_rxe-eco2,hold_slack_ns,0.010049
poolet_rxe-eco2,max_delays_ns,4.5
poolet_rxe-eco2,period_ns,0.6779
poolet_rxe-eco2,power_mw,320.893
poolet_rxe-eco2,setup_slack_ns,0.031831
poolet_rxe-eco2,synth_cells,101695
poolet_rxe-eco2,timed_endpoints,138743
poolet_rxe-eco2,wire_length_um,978138
