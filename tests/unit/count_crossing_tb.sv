// Unit testbench of rxe_count_crossing at random clock ratios and count rates
`timescale 1ps/1fs
module count_crossing_tb;

  localparam int WIDTH = 8;
  localparam int CASES = 6;
  localparam int SOURCE_CYCLES = 3000;

  logic source_clk = 1'b0;
  logic dest_clk = 1'b0;
  logic source_rst_n;
  logic dest_rst_n;
  logic [WIDTH-1:0] source_count;
  logic [WIDTH-1:0] dest_count;

  realtime source_half;
  realtime dest_half;

  rxe_count_crossing #(
    .WIDTH(WIDTH)
  ) dut (
    .source_clk(source_clk),
    .source_rst_n(source_rst_n),
    .source_count(source_count),
    .dest_clk(dest_clk),
    .dest_rst_n(dest_rst_n),
    .dest_count(dest_count)
  );

  // clocks, their periods set by each case
  /* verilator lint_off ZERODLY */
  always #(source_half) source_clk = ~source_clk;

  initial begin
    #(777.7ps);
    forever #(dest_half) dest_clk = ~dest_clk;
  end
  /* verilator lint_on ZERODLY */

  int errors = 0;

  // source side: the Gray register changes at most one bit a cycle
  logic [WIDTH-1:0] gray_last;
  int source_edges = 0;

  always @(posedge source_clk) begin
    source_edges++;
    #(1ps);
    if (source_rst_n && $countones(dut.source_gray ^ gray_last) > 1) begin
      errors++;
      $error("Gray register changed %b to %b", gray_last, dut.source_gray);
    end
    gray_last = dut.source_gray;
  end

  // destination side: never backwards, never more than the source stepped
  logic [WIDTH-1:0] dest_last;
  int edges_at_last = 0;
  logic [WIDTH-1:0] step;

  always @(posedge dest_clk) begin
    #(1ps);
    step = dest_count - dest_last;
    if (dest_rst_n && step >= WIDTH'(2 ** (WIDTH - 1))) begin
      errors++;
      $error("destination count went back from %0d to %0d", dest_last, dest_count);
    end else if (dest_rst_n && int'(step) > source_edges - edges_at_last + 1) begin
      errors++;
      $error("destination count jumped by %0d over %0d source cycles", step, source_edges - edges_at_last);
    end
    dest_last = dest_count;
    edges_at_last = source_edges;
  end

  // stimulus
  // The cumulative count runs at most 100 ahead of what has crossed, well
  // inside the 128 that an 8-bit count can tell apart.
  logic [WIDTH-1:0] added;
  int burst;

  initial begin
    source_half = 312.5ps;
    dest_half = 338.95ps;
    source_rst_n = 1'b0;
    dest_rst_n = 1'b0;
    source_count = '0;
    gray_last = '0;
    dest_last = '0;
    for (int test_case = 0; test_case < CASES; test_case++) begin
      source_rst_n = 1'b0;
      dest_rst_n = 1'b0;
      source_count = '0;
      case (test_case)
        0: begin
          source_half = 312.5ps;
          dest_half = 338.95ps;
        end
        1: begin
          source_half = 338.95ps;
          dest_half = 312.5ps;
        end
        2: begin
          source_half = 312.5ps;
          dest_half = 2000ps;
        end
        3: begin
          source_half = 2000ps;
          dest_half = 312.5ps;
        end
        default: begin
          source_half = 1ps * $urandom_range(200, 2500);
          dest_half = 1ps * $urandom_range(200, 2500);
        end
      endcase
      repeat (4) @(posedge source_clk);
      repeat (4) @(posedge dest_clk);
      source_rst_n = 1'b1;
      dest_rst_n = 1'b1;
      for (int cycle = 0; cycle < SOURCE_CYCLES; cycle++) begin
        @(negedge source_clk);
        burst = $urandom_range(0, 99);
        if (burst < 50) begin
          added = '0;
        end else if (burst < 97) begin
          added = WIDTH'($urandom_range(1, 3));
        end else begin
          added = WIDTH'($urandom_range(4, 40));
        end
        if (source_count + added - dut.source_binary <= WIDTH'(100)) begin
          source_count = source_count + added;
        end
      end

      // the destination catches up once the source stops
      repeat (110) @(posedge source_clk);
      repeat (4) @(posedge dest_clk);
      #(1ps);
      if (dest_count !== source_count) begin
        errors++;
        $error("case %0d: destination settled at %0d, source at %0d", test_case, dest_count, source_count);
      end
      $display("case %0d: source half period %0t, destination %0t, final count %0d", test_case, source_half, dest_half, dest_count);
    end

    if (errors == 0) begin
      $display("PASS count_crossing_tb");
    end else begin
      $error("FAIL count_crossing_tb: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(200ms);
    $error("FAIL count_crossing_tb: watchdog");
    $finish;
  end

endmodule
