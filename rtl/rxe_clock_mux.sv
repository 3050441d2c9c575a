// Glitch-free switch between a functional clock and scan_clk. Each side has
// a kit clock gate, and the gate outputs meet in a kit OR cell. A side's gate
// opens only while its own request is high and the other side has been seen
// off through a synchronizer in this side's clock. A side reports itself off
// one cycle after its gate enable falls, by which time the gate has closed.
module rxe_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic func_request,
  input  logic scan_request,
  output logic clk_out
);

  logic func_gate_enable;
  logic scan_gate_enable;
  logic func_on;
  logic scan_on;
  logic func_seen_on;
  logic scan_seen_on;
  logic func_gated;
  logic scan_gated;

  // status of the other side
  // Outside test mode the scan side is held off by test_mode alone, so the
  // functional side never waits on scan_clk, which may be stopped.
  rxe_sync u_scan_status_sync (
    .clk(func_clk),
    .rst_n(1'b1),
    .d(scan_on & test_mode),
    .q(scan_seen_on)
  );

  rxe_sync u_func_status_sync (
    .clk(scan_clk),
    .rst_n(1'b1),
    .d(func_on),
    .q(func_seen_on)
  );

  // gate enables
  assign func_gate_enable = func_request & ~scan_seen_on;
  assign scan_gate_enable = scan_request & test_mode & ~func_seen_on;

  always_ff @(posedge func_clk) begin
    func_on <= func_gate_enable;
  end

  always_ff @(posedge scan_clk) begin
    scan_on <= scan_gate_enable;
  end

  // gates and merge
  rxe_clock_gate u_func_gate (
    .clk(func_clk),
    .enable(func_gate_enable),
    .test_enable(1'b0),
    .gated_clk(func_gated)
  );

  rxe_clock_gate u_scan_gate (
    .clk(scan_clk),
    .enable(scan_gate_enable),
    .test_enable(1'b0),
    .gated_clk(scan_gated)
  );

  OR2x4_ASAP7_75t_SL u_merge (
    .A(func_gated),
    .B(scan_gated),
    .Y(clk_out)
  );

endmodule
