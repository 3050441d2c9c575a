# Poolet-RXE functional mode (ps, fF)

# Mode select
# Functional mode: both test pins are tied low, so every clock controller passes its functional clock
# and the reset bridges drive the synchronous resets.
set_case_analysis 0 [get_ports dft_test_mode]
# Scan enable is low outside shift, so every SDFH takes D.
set_case_analysis 0 [get_ports dft_scan_en]
# scan_clk is not driven in functional mode. Holding it low leaves only the scan-side enable synchronizers of the
# clock muxes without a clock, and those never switch.
set_case_analysis 0 [get_ports scan_clk]

# Clock mux select
# Scan side of each glitch-free mux held closed: its clock gate's enable and test pins are 0, so the gate output
# stays low and the OR passes the functional clock alone (core and link controllers, ring test mux).
set_case_analysis 0 [get_pins {u_core_occ.u_clock_mux.u_scan_gate.u_cell/ENA u_core_occ.u_clock_mux.u_scan_gate.u_cell/SE}]
# Link controller, scan side closed as above.
set_case_analysis 0 [get_pins {u_link_occ.u_clock_mux.u_scan_gate.u_cell/ENA u_link_occ.u_clock_mux.u_scan_gate.u_cell/SE}]
# Ring test mux, scan side closed as above.
set_case_analysis 0 [get_pins {u_ring_clock_mux.u_scan_gate.u_cell/ENA u_ring_clock_mux.u_scan_gate.u_cell/SE}]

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

# ring_clk at its north port, 250 MHz. The ring node and the north ports launch and capture on its rising edge
# through the ring test mux.
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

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

# West, L2 fabric on core_clk
set core_outside [at_mean_arrival core_clk]
set west_inputs [get_ports {fab_in_valid fab_in_cmd[*] fab_in_data[*] fab_out_ready fab_snoop_valid fab_snoop_tile[*]}]
set west_outputs [get_ports {fab_in_ready fab_out_valid fab_out_cmd[*] fab_out_data[*]}]
set_input_delay {*}$core_outside -max 300 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 300 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# East, die-to-die adapter on link_clk
set link_outside [at_mean_arrival link_clk]
set east_inputs [get_ports {d2d_tx_credit d2d_rx_valid d2d_rx_header[*] d2d_rx_payload[*]}]
set east_outputs [get_ports {d2d_tx_valid d2d_tx_header[*] d2d_tx_payload[*] d2d_rx_credit}]
set_input_delay {*}$link_outside -max 220 $east_inputs
set_input_delay {*}$link_outside -min 25 $east_inputs
set_output_delay {*}$link_outside -max 220 $east_outputs
set_output_delay {*}$link_outside -min 25 $east_outputs

# North, register ring on ring_clk
set ring_outside [at_mean_arrival ring_clk]
set north_inputs [get_ports {cfg_in_valid cfg_in_data[*]}]
set north_outputs [get_ports {cfg_out_valid cfg_out_data[*]}]
set_input_delay {*}$ring_outside -max 1800 $north_inputs
set_input_delay {*}$ring_outside -min 0 $north_inputs
set_output_delay {*}$ring_outside -max 1800 $north_outputs
set_output_delay {*}$ring_outside -min 0 $north_outputs

# Resets
# Each reset port is asserted asynchronously at the clear pins of its own reset bridge and released by the bridge's
# two flops, so its arrival against any clock edge is free. The bound only keeps the wire to the bridge short.
set_max_delay 500 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n ring_rst_n}]
# Same reason: no edge of a functional clock launches or captures the reset port.
set_false_path -hold -from [get_ports {core_rst_n link_rst_n ring_rst_n}]

# South, test ports held static
# dft_trigger only reaches the two-flop trigger synchronizers of the clock controllers, and dft_scan_in only the
# scan inputs of the first flops, which scan enable keeps unread. No functional edge launches either.
set_max_delay 4000 -ignore_clock_latency -from [get_ports {dft_trigger dft_scan_in[*]}]
# Same reason as the bound above.
set_false_path -hold -from [get_ports {dft_trigger dft_scan_in[*]}]
# The chain ends drive dft_scan_out, which the tester reads only in shift mode.
set_max_delay 4000 -ignore_clock_latency -to [get_ports {dft_scan_out[*]}]
# Same reason: no outside register samples dft_scan_out on a functional edge.
set_false_path -hold -to [get_ports {dft_scan_out[*]}]

# core_clk to link_clk
# Launched on core_clk rising by the Gray count registers of the count crossings, the header queue flop arrays and
# core_ready; captured on link_clk rising by two-flop synchronizers, or for header queue data by link registers that
# read an entry only after its write pointer has crossed. A Gray register steps by at most one per core cycle, so a
# bound of 500 ps (below the 625 ps link period less skew) leaves at most one changing bit in flight at any edge.
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# Same crossing: the synchronizers and the pointer protocol take the place of a hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# link_clk to core_clk
# Launched on link_clk rising by the Gray count registers (acknowledgements, buffer pointers), the arriving header
# queue flop array and link_up; captured on core_clk rising by two-flop synchronizers or by core registers that read
# an entry after its pointer has crossed. One step per link cycle and a 500 ps bound leave one bit in flight.
set_max_delay 500 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# Same crossing: the synchronizers and the pointer protocol take the place of a hold check.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# ring_clk to core_clk
# Launched on ring_clk rising by the ring node's request, write, address and data registers; captured on core_clk
# rising by the request synchronizer, while address and data are held stable until the acknowledgement returns.
set_max_delay 500 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same crossing: the four-phase handshake takes the place of a hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core_clk to ring_clk
# Launched on core_clk rising by the core register block's acknowledgement, read data and in-reset flag; captured
# on ring_clk rising by synchronizers, with read data held stable while the acknowledgement is high.
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Same crossing: the four-phase handshake takes the place of a hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ring_clk to link_clk
# Launched on ring_clk rising by the ring node's link request and its address and data; captured on link_clk rising
# by the request synchronizer, with address and data held stable until the acknowledgement returns.
set_max_delay 500 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks link_clk]
# Same crossing: the four-phase handshake takes the place of a hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks link_clk]

# link_clk to ring_clk
# Launched on link_clk rising by the link registers' acknowledgement, read data and in-reset flag; captured on
# ring_clk rising by synchronizers, with read data held stable while the acknowledgement is high.
set_max_delay 500 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks ring_clk]
# Same crossing: the four-phase handshake takes the place of a hold check.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks ring_clk]
