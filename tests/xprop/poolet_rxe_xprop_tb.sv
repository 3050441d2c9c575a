// Four-state check of poolet_rxe: control outputs known after every reset
`timescale 1ps/1fs
module poolet_rxe_xprop_tb;

  localparam realtime CORE_HALF = 338.95ps;
  localparam realtime LINK_HALF = 312.5ps;
  localparam realtime RING_HALF = 2000ps;
  localparam realtime SCAN_HALF = 5000ps;
  localparam int RESET_CYCLES = 16;
  localparam int LOOP_DELAY = 6;
  localparam int ADAPTER_CREDITS = 8;
  localparam int MIN_SAMPLES = 100;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         fab_in_valid;
  logic         fab_in_ready;
  logic [63:0]  fab_in_cmd;
  logic [511:0] fab_in_data;
  logic         fab_out_valid;
  logic         fab_out_ready;
  logic [63:0]  fab_out_cmd;
  logic [511:0] fab_out_data;
  logic         fab_snoop_valid;
  logic [31:0]  fab_snoop_tile;
  logic         link_clk = 1'b0;
  logic         link_rst_n;
  logic         d2d_tx_valid;
  logic [63:0]  d2d_tx_header;
  logic [511:0] d2d_tx_payload;
  logic         d2d_tx_credit;
  logic         d2d_rx_valid;
  logic [63:0]  d2d_rx_header;
  logic [511:0] d2d_rx_payload;
  logic         d2d_rx_credit;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n;
  logic         cfg_in_valid;
  logic [15:0]  cfg_in_data;
  logic         cfg_out_valid;
  logic [15:0]  cfg_out_data;
  logic         scan_clk = 1'b0;
  logic         dft_test_mode;
  logic         dft_scan_en;
  logic         dft_trigger;
  logic [31:0]  dft_scan_in;
  logic [31:0]  dft_scan_out;

  poolet_rxe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_in_valid(fab_in_valid),
    .fab_in_ready(fab_in_ready),
    .fab_in_cmd(fab_in_cmd),
    .fab_in_data(fab_in_data),
    .fab_out_valid(fab_out_valid),
    .fab_out_ready(fab_out_ready),
    .fab_out_cmd(fab_out_cmd),
    .fab_out_data(fab_out_data),
    .fab_snoop_valid(fab_snoop_valid),
    .fab_snoop_tile(fab_snoop_tile),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .d2d_tx_valid(d2d_tx_valid),
    .d2d_tx_header(d2d_tx_header),
    .d2d_tx_payload(d2d_tx_payload),
    .d2d_tx_credit(d2d_tx_credit),
    .d2d_rx_valid(d2d_rx_valid),
    .d2d_rx_header(d2d_rx_header),
    .d2d_rx_payload(d2d_rx_payload),
    .d2d_rx_credit(d2d_rx_credit),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .scan_clk(scan_clk),
    .dft_test_mode(dft_test_mode),
    .dft_scan_en(dft_scan_en),
    .dft_trigger(dft_trigger),
    .dft_scan_in(dft_scan_in),
    .dft_scan_out(dft_scan_out)
  );

  // clocks at their periods, with unrelated phases
  initial begin
    #(101.3ps);
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    #(257.9ps);
    forever #(LINK_HALF) link_clk = ~link_clk;
  end

  initial begin
    #(1733.1ps);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  initial begin
    #(3111.7ps);
    forever #(SCAN_HALF) scan_clk = ~scan_clk;
  end

  // checks
  // A domain's outputs are checked on every falling edge of its port clock
  // once its reset has been held for RESET_CYCLES, and from then on to the
  // end, through traffic and every later reset.
  bit core_armed = 1'b0;
  bit link_armed = 1'b0;
  bit ring_armed = 1'b0;
  int core_samples = 0;
  int link_samples = 0;
  int ring_samples = 0;
  int unknowns = 0;

  task automatic report_unknown(input string name, input logic [63:0] value);
    unknowns++;
    if (unknowns <= 20) begin
      $error("%s is %0b at %0t", name, value, $realtime);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(fab_in_ready)) report_unknown("fab_in_ready", 64'(fab_in_ready));
      if ($isunknown(fab_out_valid)) report_unknown("fab_out_valid", 64'(fab_out_valid));
      if ($isunknown(fab_out_cmd[63:62])) report_unknown("fab_out_cmd[63:62]", 64'(fab_out_cmd[63:62]));
    end
  end

  always @(negedge link_clk) begin
    if (link_armed) begin
      link_samples++;
      if ($isunknown(d2d_tx_valid)) report_unknown("d2d_tx_valid", 64'(d2d_tx_valid));
      if ($isunknown(d2d_rx_credit)) report_unknown("d2d_rx_credit", 64'(d2d_rx_credit));
      if ($isunknown(d2d_tx_header[63:61])) report_unknown("d2d_tx_header[63:61]", 64'(d2d_tx_header[63:61]));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_samples++;
      if ($isunknown(cfg_out_valid)) report_unknown("cfg_out_valid", 64'(cfg_out_valid));
    end
  end

  // loopback adapter
  // Beats come back after LOOP_DELAY link cycles, so the engine's session
  // meets itself and comes up. Each returned d2d_rx_credit grants one more beat.
  logic         loop_valid [LOOP_DELAY];
  logic [63:0]  loop_header [LOOP_DELAY];
  logic [511:0] loop_payload [LOOP_DELAY];
  int           credits_to_grant = 0;

  always @(posedge link_clk) begin
    loop_valid[0] <= d2d_tx_valid === 1'b1;
    loop_header[0] <= d2d_tx_header;
    loop_payload[0] <= d2d_tx_payload;
    for (int stage = 1; stage < LOOP_DELAY; stage++) begin
      loop_valid[stage] <= loop_valid[stage - 1];
      loop_header[stage] <= loop_header[stage - 1];
      loop_payload[stage] <= loop_payload[stage - 1];
    end
    d2d_rx_valid <= loop_valid[LOOP_DELAY - 1];
    d2d_rx_header <= loop_header[LOOP_DELAY - 1];
    d2d_rx_payload <= loop_payload[LOOP_DELAY - 1];
    if (d2d_rx_credit === 1'b1) begin
      credits_to_grant++;
    end
    if (credits_to_grant > 0 && link_rst_n) begin
      d2d_tx_credit <= 1'b1;
      credits_to_grant--;
    end else begin
      d2d_tx_credit <= 1'b0;
    end
  end

  // west traffic: single-sector tiles, snoops, a slow fabric on fab_out
  int tiles_sent = 0;
  bit west_traffic = 1'b0;

  always @(posedge core_clk) begin
    fab_out_ready <= $urandom_range(0, 3) != 0;
    fab_snoop_valid <= west_traffic && $urandom_range(0, 15) == 0;
    fab_snoop_tile <= 32'h0001_0000 + 32'($urandom_range(0, 15));
    if (fab_in_valid && fab_in_ready === 1'b1) begin
      tiles_sent++;
    end
    if (!(fab_in_valid && fab_in_ready !== 1'b1)) begin
      fab_in_valid <= west_traffic && $urandom_range(0, 1) == 0;
      fab_in_cmd <= {1'b1, 1'b1, 2'b00, 18'd0, 4'd3, 3'd1, 3'd2, 32'h0001_0000 + 32'(tiles_sent % 16)};
      fab_in_data <= {16{32'($urandom)}};
    end
  end

  // activity, to show that the run moved traffic
  int beats_sent = 0;
  int deliveries = 0;
  int ring_words = 0;

  always @(posedge link_clk) begin
    if (d2d_tx_valid === 1'b1) begin
      beats_sent++;
    end
  end

  always @(posedge core_clk) begin
    if (fab_out_valid === 1'b1 && fab_out_ready) begin
      deliveries++;
    end
  end

  always @(posedge ring_clk) begin
    if (cfg_out_valid === 1'b1) begin
      ring_words++;
    end
  end

  // ring traffic
  task automatic ring_word(input logic [15:0] word);
    @(posedge ring_clk);
    #(100ps);
    cfg_in_valid = 1'b1;
    cfg_in_data = word;
  endtask

  task automatic ring_read(input logic [7:0] addr);
    ring_word({2'b01, 1'b0, 5'd0, addr});
    ring_word(16'h0000);
    @(posedge ring_clk);
    #(100ps);
    cfg_in_valid = 1'b0;
    repeat (40) @(posedge ring_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Every reset is asserted from time zero, as at power-on. A flop without
  // reset then keeps its X through reset, where a run that starts without
  // reset would let the first edges flush it.
  initial begin
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fab_in_valid = 1'b0;
    fab_in_cmd = '0;
    fab_in_data = '0;
    fab_out_ready = 1'b1;
    fab_snoop_valid = 1'b0;
    fab_snoop_tile = '0;
    d2d_tx_credit = 1'b0;
    d2d_rx_valid = 1'b0;
    d2d_rx_header = '0;
    d2d_rx_payload = '0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    dft_test_mode = 1'b0;
    dft_scan_en = 1'b0;
    dft_trigger = 1'b0;
    dft_scan_in = '0;
    for (int stage = 0; stage < LOOP_DELAY; stage++) begin
      loop_valid[stage] = 1'b0;
    end

    // power-on reset
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        core_armed = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge link_clk);
        link_armed = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        ring_armed = 1'b1;
      end
    join

    // staggered release
    #(777ps);
    ring_rst_n = 1'b1;
    core_cycles(7);
    #(13ps);
    core_rst_n = 1'b1;
    core_cycles(11);
    #(41ps);
    link_rst_n = 1'b1;
    credits_to_grant = ADAPTER_CREDITS;

    // traffic while the session comes up on the loopback
    ring_read(8'h00);
    west_traffic = 1'b1;
    core_cycles(1500);
    ring_read(8'h10);
    ring_read(8'h20);
    core_cycles(1000);

    // core reset alone in mid-traffic
    core_rst_n = 1'b0;
    core_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    core_cycles(1500);

    // link reset alone in mid-traffic
    @(posedge link_clk);
    link_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge link_clk);
    link_rst_n = 1'b1;
    credits_to_grant = ADAPTER_CREDITS;
    core_cycles(1500);

    // ring reset alone in the middle of an access, then an access at once
    ring_word({2'b01, 1'b0, 5'd0, 8'h11});
    ring_word(16'h0000);
    ring_rst_n = 1'b0;
    cfg_in_valid = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    ring_read(8'h12);
    west_traffic = 1'b0;
    core_cycles(800);

    $display("samples: core %0d, link %0d, ring %0d; tiles taken %0d, beats sent %0d, fab_out transfers %0d, ring words out %0d",
             core_samples, link_samples, ring_samples, tiles_sent, beats_sent, deliveries, ring_words);
    if (core_samples < MIN_SAMPLES || link_samples < MIN_SAMPLES || ring_samples < MIN_SAMPLES) begin
      $error("XPROP FAIL: a domain was hardly checked");
    end else if (unknowns != 0) begin
      $error("XPROP FAIL: %0d unknown control outputs", unknowns);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(100us);
    $error("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
