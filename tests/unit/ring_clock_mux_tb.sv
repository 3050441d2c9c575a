// Unit testbench of rxe_clock_mux as the ring domain wires it: test mode alone selects the side
`timescale 1ps/1fs
module ring_clock_mux_tb;

  localparam realtime RING_HALF = 2000ps;
  localparam realtime SCAN_HALF = 5000ps;
  localparam int ENTRIES = 12;

  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic clk_out;

  // +broken_request keeps the functional request high in test mode, which
  // the status checks below must catch
  bit broken_request;
  initial broken_request = $test$plusargs("broken_request");

  rxe_clock_mux dut (
    .func_clk(ring_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .func_request(broken_request ? 1'b1 : ~test_mode),
    .scan_request(test_mode),
    .clk_out(clk_out)
  );

  always #(RING_HALF) ring_clk = ~ring_clk;

  initial begin
    #(777.7ps);
    forever #(SCAN_HALF) scan_clk = ~scan_clk;
  end

  // edge sources
  realtime ring_rise_time = -1.0;
  realtime scan_rise_time = -1.0;
  int ring_pulses = 0;
  int scan_pulses = 0;
  int scan_edges = 0;
  int errors = 0;

  always @(posedge ring_clk) ring_rise_time = $realtime;

  always @(posedge scan_clk) begin
    scan_rise_time = $realtime;
    scan_edges++;
  end

  always @(posedge clk_out) begin
    if ($realtime == ring_rise_time) ring_pulses++;
    else if ($realtime == scan_rise_time) scan_pulses++;
    else begin
      errors++;
      $error("clk_out rose at %0t with no source edge", $realtime);
    end
  end

  // Shift and capture time the ring multiplexer with its functional status
  // held at 0 at the scan-side synchronizer's input. That holds from the
  // first ring_clk edge in test mode until test mode ends.
  int ring_edges_in_test = 0;

  always @(posedge ring_clk) begin
    if (test_mode) ring_edges_in_test++;
    else ring_edges_in_test = 0;
  end

  always @(posedge scan_clk or posedge ring_clk) begin
    #(1ps);
    if (test_mode && ring_edges_in_test >= 1 && dut.u_func_status_sync.d !== 1'b0) begin
      errors++;
      $error("functional status %b at the scan-side synchronizer at %0t, %0d ring edges into test mode",
             dut.u_func_status_sync.d, $realtime, ring_edges_in_test);
    end
  end

  task automatic expect_count(input string what, input int seen, input int wanted);
    if (seen != wanted) begin
      errors++;
      $error("%s: %0d pulses, expected %0d", what, seen, wanted);
    end
  endtask

  int ring_before;
  int scan_before;
  int edges_before;

  initial begin
    repeat (10) @(posedge ring_clk);

    for (int entry = 0; entry < ENTRIES; entry++) begin
      // functional mode: every ring edge, no scan edge
      #(1ps);
      ring_before = ring_pulses;
      scan_before = scan_pulses;
      repeat (30) @(posedge ring_clk);
      #(1ps);
      expect_count("ring edges in functional mode", ring_pulses - ring_before, 30);
      expect_count("scan edges in functional mode", scan_pulses - scan_before, 0);

      // enter test mode at a random phase of both clocks
      repeat ($urandom_range(1, 9000)) #(1ps);
      test_mode = 1'b1;

      // after the hand-over, every scan edge and no ring edge
      repeat (4) @(posedge scan_clk);
      #(1ps);
      ring_before = ring_pulses;
      scan_before = scan_pulses;
      edges_before = scan_edges;
      repeat (20 + $urandom_range(0, 20)) @(posedge scan_clk);
      #(1ps);
      expect_count("scan edges in test mode", scan_pulses - scan_before, scan_edges - edges_before);
      expect_count("ring edges in test mode", ring_pulses - ring_before, 0);

      // test mode is left while scan_clk is low
      @(negedge scan_clk);
      #(1000ps);
      test_mode = 1'b0;
      repeat (6) @(posedge ring_clk);
    end

    if (errors == 0) begin
      $display("PASS ring_clock_mux_tb: %0d test mode entries, %0d scan edges, %0d ring edges", ENTRIES,
               scan_pulses, ring_pulses);
    end else begin
      $display("FAIL ring_clock_mux_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
