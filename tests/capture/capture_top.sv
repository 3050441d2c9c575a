// The main testbench with a pulse monitor on each clock controller's output
module capture_top;

  poolet_rxe_tb bench ();

  // The merging OR cell of each controller. The routed netlist is flat and keeps the RTL's instance path as an
  // escaped name.
  wire core_pulse;
  wire link_pulse;
`ifdef CAPTURE_NETLIST
  assign core_pulse = bench.dut.\u_core_occ.u_clock_mux.u_merge .Y;
  assign link_pulse = bench.dut.\u_link_occ.u_clock_mux.u_merge .Y;
`else
  assign core_pulse = bench.dut.u_core_occ.u_clock_mux.u_merge.Y;
  assign link_pulse = bench.dut.u_link_occ.u_clock_mux.u_merge.Y;
`endif

  capture_pulse_monitor #(
    .NAME("core")
  ) core_monitor (
    .func_clk(bench.core_clk),
    .scan_clk(bench.scan_clk),
    .test_mode(bench.dft_test_mode),
    .scan_en(bench.dft_scan_en),
    .trigger(bench.dft_trigger),
    .pulse(core_pulse)
  );

  capture_pulse_monitor #(
    .NAME("link")
  ) link_monitor (
    .func_clk(bench.link_clk),
    .scan_clk(bench.scan_clk),
    .test_mode(bench.dft_test_mode),
    .scan_en(bench.dft_scan_en),
    .trigger(bench.dft_trigger),
    .pulse(link_pulse)
  );

endmodule
