# Poolet-RXE scan shift mode (ps, fF)

# Mode select
# Test mode is static for a whole test session. The tester raises it once at entry and lowers it at exit, both
# while scan_clk is low, and the muxes keep scan_clk off the flops until their handover is done. While it is high,
# every controller and the ring mux pass scan_clk to every flop and SRAM, and the reset ports reach the flops
# directly through the bridge bypass. Scan enable is not held here: it falls before each capture and rises after
# it, so it is timed below with the other south inputs.
set_case_analysis 1 [get_ports dft_test_mode]
# The functional clocks are not driven while shifting. Holding them low leaves only the functional-side enable
# synchronizers and the trigger synchronizers of the controllers without a clock, and those never switch.
set_case_analysis 0 [get_ports {core_clk link_clk ring_clk}]

# Clock mux select
# Functional side of each glitch-free mux held closed. Its clock gate's test pin is tied low, and its enable is low
# whenever the scan side passes scan_clk, whichever way scan enable stands, because each side opens only once it
# has seen the other side off. Only the scan side then drives the OR (core and link controllers, ring test mux).
set_case_analysis 0 [get_pins {u_core_occ.u_clock_mux.u_func_gate.u_cell/ENA u_core_occ.u_clock_mux.u_func_gate.u_cell/SE}]
# Link controller, functional side closed as above.
set_case_analysis 0 [get_pins {u_link_occ.u_clock_mux.u_func_gate.u_cell/ENA u_link_occ.u_clock_mux.u_func_gate.u_cell/SE}]
# Ring test mux, functional side closed as above.
set_case_analysis 0 [get_pins {u_ring_clock_mux.u_func_gate.u_cell/ENA u_ring_clock_mux.u_func_gate.u_cell/SE}]

# scan_clk at its south port, 100 MHz from the tester. Rising edges launch and capture every register that the
# mode puts on it, and the south ports.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Both SRAM macros have a typical view only, so they carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# Design rules
set_max_transition 150 [current_design]
set_max_fanout 32 [current_design]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# South, scan and test on scan_clk
# Scan enable reaches the SE pin of every scan flop and the scan-side gate enable of the core and link
# controllers. Its budget at those pins keeps every flop and both gates on the same scan_clk edge when it moves.
set scan_outside [at_mean_arrival scan_clk]
set south_inputs [get_ports {dft_scan_en dft_trigger dft_scan_in[*]}]
set south_outputs [get_ports {dft_scan_out[*]}]
set_input_delay {*}$scan_outside -max 4000 $south_inputs
set_input_delay {*}$scan_outside -min 0 $south_inputs
set_output_delay {*}$scan_outside -max 4000 $south_outputs
set_output_delay {*}$scan_outside -min 0 $south_outputs

# Functional ports and resets, held by the tester
# While shifting, the tester holds every functional input and reset still and does not strobe the functional
# outputs, so no scan_clk edge launches or captures them. The bounds only keep their wires short.
set static_inputs [get_ports {fab_in_valid fab_in_cmd[*] fab_in_data[*] fab_out_ready fab_snoop_valid fab_snoop_tile[*] d2d_tx_credit d2d_rx_valid d2d_rx_header[*] d2d_rx_payload[*] cfg_in_valid cfg_in_data[*] core_rst_n link_rst_n ring_rst_n}]
set static_outputs [get_ports {fab_in_ready fab_out_valid fab_out_cmd[*] fab_out_data[*] d2d_tx_valid d2d_tx_header[*] d2d_tx_payload[*] d2d_rx_credit cfg_out_valid cfg_out_data[*]}]
set_max_delay 4000 -ignore_clock_latency -from $static_inputs
# Same reason: the held inputs do not move around a shift edge.
set_false_path -hold -from $static_inputs
# The functional outputs are not strobed while shifting.
set_max_delay 4000 -ignore_clock_latency -to $static_outputs
# Same reason: nothing samples the functional outputs on a scan_clk edge.
set_false_path -hold -to $static_outputs

# Ring mux status
# In test mode the ring mux's functional-side gate enable is held off, so its status flop falls on the next
# ring_clk edge and stays low once ring_clk stops. The scan-side synchronizer therefore reads a constant 0.
set_case_analysis 0 [get_pins {u_ring_clock_mux.u_func_status_sync.first_stage*/D}]
