// On-chip clock controller for one fast domain. In functional mode the
// functional clock runs free. In shift (test_mode and scan_en high) scan_clk
// is selected through the glitch-free mux. In capture (test_mode high, scan_en
// low) the functional side of the mux opens for exactly two functional cycles
// after each rising edge of trigger, so the domain sees two full-rate pulses.
module rxe_occ (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic trigger,
  output logic clk_out
);

  logic test_mode_sync;
  logic scan_en_sync;
  logic trigger_sync;
  logic trigger_last;
  logic trigger_rise;
  logic pulse_first;
  logic pulse_second;
  logic func_request;
  logic scan_request;

  // test pins into the functional clock
  rxe_sync #(
    .WIDTH(3)
  ) u_test_sync (
    .clk(func_clk),
    .rst_n(1'b1),
    .d({test_mode, scan_en, trigger}),
    .q({test_mode_sync, scan_en_sync, trigger_sync})
  );

  // capture window
  // The window is a two-stage shift register with no reset, so it clears
  // itself from any start state once trigger has been low for three cycles.
  assign trigger_rise = trigger_sync & ~trigger_last & ~scan_en_sync;

  always_ff @(posedge func_clk) begin
    trigger_last <= trigger_sync;
    pulse_first <= trigger_rise;
    pulse_second <= pulse_first;
  end

  // mux requests
  assign func_request = ~test_mode_sync | pulse_first | pulse_second;
  assign scan_request = scan_en;

  rxe_clock_mux u_clock_mux (
    .func_clk(func_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .func_request(func_request),
    .scan_request(scan_request),
    .clk_out(clk_out)
  );

endmodule
