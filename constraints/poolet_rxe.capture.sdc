# Poolet-RXE at-speed capture mode (ps, fF)

# Mode select
# Capture: test mode high and scan enable low, so each controller passes its functional clock through the pulse
# gate (two pulses per trigger), the ring mux passes scan_clk, and the reset ports reach the flops directly.
set_case_analysis 1 [get_ports dft_test_mode]
# Scan enable low: every SDFH takes D.
set_case_analysis 0 [get_ports dft_scan_en]
# ring_clk is not driven in test mode, since ring flops capture on scan_clk. Holding it low leaves only the
# functional-side enable synchronizers of the ring mux without a clock.
set_case_analysis 0 [get_ports ring_clk]

# Clock mux select
# Scan side of the core controller's mux held closed (scan enable is low), so its pulse gate sees core_clk alone.
set_case_analysis 0 [get_pins {u_core_occ.u_clock_mux.u_scan_gate.u_cell/ENA u_core_occ.u_clock_mux.u_scan_gate.u_cell/SE}]
# Link controller, scan side closed as above.
set_case_analysis 0 [get_pins {u_link_occ.u_clock_mux.u_scan_gate.u_cell/ENA u_link_occ.u_clock_mux.u_scan_gate.u_cell/SE}]
# Ring test mux: functional side closed, since test mode selects scan_clk for the ring flops.
set_case_analysis 0 [get_pins {u_ring_clock_mux.u_func_gate.u_cell/ENA u_ring_clock_mux.u_func_gate.u_cell/SE}]

# core_clk at its west port, 1.475 GHz from the GPU core PLL. Every core register, SRAM and the west ports
# launch and capture on its rising edge behind the core clock controller; nothing uses the falling edge.
create_clock -name core_clk -period 677.9 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# link_clk at its east port, 1.6 GHz from the die-to-die adapter. Every link register, SRAM and the east ports
# launch and capture on its rising edge behind the link clock controller.
create_clock -name link_clk -period 625 [get_ports link_clk]
set_clock_uncertainty -setup 20 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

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

# Functional ports, held by the tester
# Around a capture the tester holds every functional input still and does not strobe the functional outputs, so no
# edge of core_clk, link_clk or scan_clk launches or captures them. The bounds only keep their wires short.
set static_inputs [get_ports {fab_in_valid fab_in_cmd[*] fab_in_data[*] fab_out_ready fab_snoop_valid fab_snoop_tile[*] d2d_tx_credit d2d_rx_valid d2d_rx_header[*] d2d_rx_payload[*] cfg_in_valid cfg_in_data[*]}]
set static_outputs [get_ports {fab_in_ready fab_out_valid fab_out_cmd[*] fab_out_data[*] d2d_tx_valid d2d_tx_header[*] d2d_tx_payload[*] d2d_rx_credit cfg_out_valid cfg_out_data[*]}]
set_max_delay 4000 -ignore_clock_latency -from $static_inputs
# Same reason: the held inputs do not move around a capture pulse.
set_false_path -hold -from $static_inputs
# The functional outputs are not strobed during a capture.
set_max_delay 4000 -ignore_clock_latency -to $static_outputs
# Same reason: nothing samples the functional outputs on a capture pulse.
set_false_path -hold -to $static_outputs

# Ring mux status
# In test mode the ring mux's functional-side gate enable is held off, so its status flop falls on the next
# ring_clk edge and stays low once ring_clk stops. The scan-side synchronizer therefore reads a constant 0.
set_case_analysis 0 [get_pins {u_ring_clock_mux.u_func_status_sync.first_stage*/D}]

# Resets
# In test mode the reset ports drive the synchronous resets through the bridge bypass, and the tester holds them
# still for the whole capture, so no clock edge launches them.
set_max_delay 4000 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n ring_rst_n}]
# Same reason: the resets do not move around a capture pulse.
set_false_path -hold -from [get_ports {core_rst_n link_rst_n ring_rst_n}]

# South, test ports
# dft_trigger only reaches the two-flop trigger synchronizers of both controllers, and dft_scan_in only scan inputs
# that scan enable keeps unread. The tester sets both before the capture, on no edge of core_clk or link_clk.
set_max_delay 4000 -ignore_clock_latency -from [get_ports {dft_trigger dft_scan_in[*]}]
# Same reason as the bound above.
set_false_path -hold -from [get_ports {dft_trigger dft_scan_in[*]}]
# dft_scan_out is strobed only while shifting, after the capture pulses have ended.
set_max_delay 4000 -ignore_clock_latency -to [get_ports {dft_scan_out[*]}]
# Same reason: nothing samples dft_scan_out during a capture.
set_false_path -hold -to [get_ports {dft_scan_out[*]}]

# core_clk to link_clk
# The two controllers' pulses have no fixed alignment, so these paths are not captured at speed. They keep the
# functional bound: launched on core_clk rising by Gray count registers, header queue flops and core_ready,
# captured on link_clk rising by two-flop synchronizers or by registers that read after the pointer has crossed.
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# Same reason: the synchronizers and the pointer protocol take the place of a hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# link_clk to core_clk
# The two controllers' pulses have no fixed alignment, so these paths are not captured at speed. They keep the
# functional bound: launched on link_clk rising by Gray count registers, header queue flops and link_up, captured
# on core_clk rising by two-flop synchronizers or by registers that read after the pointer has crossed.
set_max_delay 500 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# Same reason: the synchronizers and the pointer protocol take the place of a hold check.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# scan_clk to core_clk
# Ring flops run on scan_clk in test mode. Launched on scan_clk rising by the ring node's request, address and data
# registers; captured on core_clk rising by the request synchronizer, with address and data held until acknowledged.
set_max_delay 500 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks core_clk]
# Same crossing: the four-phase handshake takes the place of a hold check.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks core_clk]

# core_clk to scan_clk
# Launched on core_clk rising by the core register block's acknowledgement, read data and in-reset flag; captured
# on scan_clk rising by the ring node's synchronizers, with read data held while the acknowledgement is high.
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks scan_clk]
# Same crossing: the four-phase handshake takes the place of a hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks scan_clk]

# scan_clk to link_clk
# Launched on scan_clk rising by the ring node's link request, address and data; captured on link_clk rising by the
# request synchronizer, with address and data held until acknowledged.
set_max_delay 500 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks link_clk]
# Same crossing: the four-phase handshake takes the place of a hold check.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks link_clk]

# link_clk to scan_clk
# Launched on link_clk rising by the link registers' acknowledgement, read data and in-reset flag; captured on
# scan_clk rising by the ring node's synchronizers, with read data held while the acknowledgement is high.
set_max_delay 500 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks scan_clk]
# Same crossing: the four-phase handshake takes the place of a hold check.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks scan_clk]
