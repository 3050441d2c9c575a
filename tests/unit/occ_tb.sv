// Unit testbench of rxe_occ: functional mode, shift and capture pulses
`timescale 1ps/1fs
module occ_tb;

  localparam realtime FUNC_HALF = 338.95ps;
  localparam realtime SCAN_HALF = 5000ps;
  localparam int TRIGGERS = 12;
  localparam int ENTRIES = 16;

  logic func_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode;
  logic scan_en;
  logic trigger;
  logic clk_out;

  rxe_occ dut (
    .func_clk(func_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .trigger(trigger),
    .clk_out(clk_out)
  );

  // clocks, scan_clk starting at an unrelated phase
  always #(FUNC_HALF) func_clk = ~func_clk;

  initial begin
    #(1234.5ps);
    forever #(SCAN_HALF) scan_clk = ~scan_clk;
  end

  // edge classification
  // Every rising edge of clk_out must coincide with a rising edge of one
  // source clock, and stay high for exactly that clock's half period.
  realtime func_rise_time = -1.0;
  realtime scan_rise_time = -1.0;
  realtime out_rise_time = -1.0;
  int out_source = 0;
  int func_pulses = 0;
  int scan_pulses = 0;
  int scan_edges = 0;
  int errors = 0;
  bit checking = 1'b0;

  always @(posedge func_clk) func_rise_time = $realtime;

  always @(posedge scan_clk) begin
    scan_rise_time = $realtime;
    scan_edges++;
  end

  always @(posedge clk_out) begin
    out_rise_time = $realtime;
    if ($realtime == func_rise_time) begin
      out_source = 1;
      func_pulses++;
    end else if ($realtime == scan_rise_time) begin
      out_source = 2;
      scan_pulses++;
    end else begin
      out_source = 0;
      if (checking) begin
        errors++;
        $error("clk_out rose at %0t with no source edge", $realtime);
      end
    end
  end

  function automatic bit close_to(input realtime measured, input realtime wanted);
    return measured > wanted - 0.01ps && measured < wanted + 0.01ps;
  endfunction

  always @(negedge clk_out) begin
    if (checking && out_source == 1 && !close_to($realtime - out_rise_time, FUNC_HALF)) begin
      errors++;
      $error("functional pulse at %0t is %0t wide", out_rise_time, $realtime - out_rise_time);
    end
    if (checking && out_source == 2 && !close_to($realtime - out_rise_time, SCAN_HALF)) begin
      errors++;
      $error("scan pulse at %0t is %0t wide", out_rise_time, $realtime - out_rise_time);
    end
  end

  // helpers
  // Counts are sampled just after an edge, once its pulse has been counted.
  task automatic func_cycles(input int count);
    repeat (count) @(posedge func_clk);
    #(1ps);
  endtask

  // Test pins change like tester outputs, a fixed delay after scan_clk rises.
  task automatic scan_cycles(input int count);
    repeat (count) @(posedge scan_clk);
    #(2000ps);
  endtask

  task automatic expect_count(input string what, input int seen, input int wanted);
    if (seen != wanted) begin
      errors++;
      $error("%s: %0d pulses, expected %0d", what, seen, wanted);
    end
  endtask

  int func_before;
  int scan_before;
  int edges_before;
  int gap;

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    trigger = 1'b0;

    // functional mode: free running after the synchronizers settle
    func_cycles(8);
    checking = 1'b1;
    func_before = func_pulses;
    scan_before = scan_pulses;
    func_cycles(200);
    expect_count("functional mode", func_pulses - func_before, 200);
    expect_count("scan pulses in functional mode", scan_pulses - scan_before, 0);

    // Enter test mode in shift at random phases while the functional side
    // still runs. Only the interlock keeps the two sides apart. Test mode is
    // left while scan_clk is low, as the tester must.
    for (int entry = 0; entry < ENTRIES; entry++) begin
      @(posedge scan_clk);
      gap = $urandom_range(1, 9999);
      repeat (gap) #(1ps);
      test_mode = 1'b1;
      scan_en = 1'b1;
      scan_cycles(4);
      if (entry < ENTRIES - 1) begin
        scan_en = 1'b0;
        @(negedge scan_clk);
        #(1000ps);
        test_mode = 1'b0;
        func_cycles(20);
      end
    end
    func_before = func_pulses;
    scan_before = scan_pulses;
    edges_before = scan_edges;
    scan_cycles(20);
    expect_count("shift", scan_pulses - scan_before, scan_edges - edges_before);
    expect_count("functional pulses in shift", func_pulses - func_before, 0);

    // trigger while shifting gives nothing
    func_before = func_pulses;
    trigger = 1'b1;
    scan_cycles(2);
    trigger = 1'b0;
    scan_cycles(2);
    expect_count("trigger during shift", func_pulses - func_before, 0);

    // capture cycles, each between two shifts
    for (int capture = 0; capture < TRIGGERS; capture++) begin
      scan_before = scan_pulses;
      edges_before = scan_edges;
      scan_en = 1'b0;
      // the last shift edge before scan_en fell is the only scan edge allowed
      scan_cycles(2);
      expect_count("scan edges after scan_en fell", scan_pulses - scan_before, 0);

      // trigger at a random phase of the functional clock
      gap = $urandom_range(0, 9000);
      repeat (gap) #(1ps);
      func_before = func_pulses;
      trigger = 1'b1;
      func_cycles(12);
      expect_count("capture pulses", func_pulses - func_before, 2);
      scan_cycles(1);
      trigger = 1'b0;
      scan_cycles(1);
      expect_count("pulses after trigger fell", func_pulses - func_before, 2);

      // back to shift: every scan edge from the first one reaches clk_out
      scan_before = scan_pulses;
      edges_before = scan_edges;
      func_before = func_pulses;
      scan_en = 1'b1;
      scan_cycles(1 + $urandom_range(0, 5));
      expect_count("shift edges", scan_pulses - scan_before, scan_edges - edges_before);
      expect_count("functional pulses in shift", func_pulses - func_before, 0);
    end

    // back to functional mode
    scan_en = 1'b0;
    scan_cycles(2);
    test_mode = 1'b0;
    func_cycles(8);
    func_before = func_pulses;
    scan_before = scan_pulses;
    func_cycles(100);
    expect_count("functional mode again", func_pulses - func_before, 100);
    expect_count("scan pulses in functional mode", scan_pulses - scan_before, 0);

    if (errors == 0) begin
      $display("PASS occ_tb");
    end else begin
      $error("FAIL occ_tb: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(5ms);
    $error("FAIL occ_tb: watchdog");
    $finish;
  end

endmodule
