// Unit testbench of rxe_link_session: QUIET dwell, SYNC schedule, handshake, partner restart, core restart, enable
`timescale 1ps/1fs
module link_session_tb;

  import rxe_pkg::*;

  localparam realtime HALF = 312.5ps;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       core_ready = 1'b0;
  logic       restart_ack = 1'b0;
  logic       enable = 1'b1;
  logic       sync_seen = 1'b0;
  logic       sync_heard = 1'b0;
  logic [7:0] sync_slots = '0;
  logic [7:0] sync_tiles = '0;
  logic       sync_request;
  logic       sync_request_heard;
  logic       sync_sent;
  session_t   state;
  logic [7:0] partner_slots;
  logic [7:0] partner_tiles;
  logic       link_up;
  logic       quiet_entry;
  logic       restart_request;

  rxe_link_session dut (
    .clk(clk),
    .rst_n(rst_n),
    .core_ready(core_ready),
    .restart_ack(restart_ack),
    .enable(enable),
    .sync_seen(sync_seen),
    .sync_heard(sync_heard),
    .sync_slots(sync_slots),
    .sync_tiles(sync_tiles),
    .sync_request(sync_request),
    .sync_request_heard(sync_request_heard),
    .sync_sent(sync_sent),
    .state(state),
    .partner_slots(partner_slots),
    .partner_tiles(partner_tiles),
    .link_up(link_up),
    .quiet_entry(quiet_entry),
    .restart_request(restart_request)
  );

  always #(HALF) clk = ~clk;

  int errors = 0;

  // the packer sends a requested SYNC when it has an adapter credit
  bit  credit = 1'b1;
  assign sync_sent = sync_request & credit;

  // SYNC beats sent, with the cycle and heard bit of each
  int  cycle = 0;
  int  sent_cycles [$];
  bit  sent_heard [$];
  int  quiet_entries = 0;
  always @(posedge clk) begin
    cycle++;
    if (rst_n && sync_sent) begin
      sent_cycles.push_back(cycle);
      sent_heard.push_back(sync_request_heard);
    end
    if (rst_n && quiet_entry) begin
      quiet_entries++;
    end
  end

  task automatic expect_state(session_t wanted, string what);
    if (state !== wanted) begin
      errors++;
      $error("%s: state %0d, expected %0d", what, state, wanted);
    end
  endtask

  task automatic receive_sync(bit heard, logic [7:0] slots, logic [7:0] tiles);
    @(posedge clk);
    sync_seen <= 1'b1;
    sync_heard <= heard;
    sync_slots <= slots;
    sync_tiles <= tiles;
    @(posedge clk);
    sync_seen <= 1'b0;
    @(posedge clk);
  endtask

  task automatic wait_state(session_t wanted, int limit, string what);
    int waited;
    waited = 0;
    while (state !== wanted && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    expect_state(wanted, what);
  endtask

  // SYNC beats are spaced by at most 32 cycles outside UP
  task automatic check_schedule(string what, bit heard);
    int last;
    last = -1;
    foreach (sent_cycles[index]) begin
      if (last >= 0 && sent_cycles[index] - last > 32) begin
        errors++;
        $error("%s: SYNC gap of %0d cycles", what, sent_cycles[index] - last);
      end
      if (sent_heard[index] != heard) begin
        errors++;
        $error("%s: SYNC heard bit %0d", what, sent_heard[index]);
      end
      last = sent_cycles[index];
    end
    if (sent_cycles.size() == 0) begin
      errors++;
      $error("%s: no SYNC sent", what);
    end
    sent_cycles.delete();
    sent_heard.delete();
  endtask

  initial begin
    int entered;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    entered = cycle;

    // QUIET: SYNC(0) at once and every 32 cycles, and no exit before the
    // core is ready
    expect_state(SESSION_QUIET, "after reset");
    if (!restart_request) begin
      errors++;
      $error("no restart request after reset");
    end
    repeat (400) @(posedge clk);
    expect_state(SESSION_QUIET, "core not ready");
    check_schedule("QUIET", 1'b0);
    receive_sync(1'b1, 8'd99, 8'd99);
    expect_state(SESSION_QUIET, "SYNC in QUIET");
    if (partner_slots == 8'd99) begin
      errors++;
      $error("advertisement taken in QUIET");
    end

    // after the reset the core must answer the restart request and then be
    // seen to restart, even where it was ready all along
    core_ready <= 1'b1;
    repeat (20) @(posedge clk);
    expect_state(SESSION_QUIET, "restart request not answered");
    restart_ack <= 1'b1;
    repeat (2) @(posedge clk);
    if (restart_request) begin
      errors++;
      $error("restart request not cleared by the answer");
    end
    restart_ack <= 1'b0;
    repeat (20) @(posedge clk);
    expect_state(SESSION_QUIET, "core restart not seen after the answer");
    core_ready <= 1'b0;
    repeat (5) @(posedge clk);

    // with the core ready the dwell is already over, so LISTEN follows
    core_ready <= 1'b1;
    wait_state(SESSION_LISTEN, 8, "core ready");
    sent_cycles.delete();
    sent_heard.delete();
    repeat (100) @(posedge clk);
    check_schedule("LISTEN", 1'b0);

    // LISTEN to HEARD to UP
    receive_sync(1'b0, 8'd128, 8'd68);
    expect_state(SESSION_HEARD, "SYNC(0) in LISTEN");
    sent_cycles.delete();
    sent_heard.delete();
    repeat (3) @(posedge clk);
    receive_sync(1'b0, 8'd128, 8'd68);
    expect_state(SESSION_HEARD, "SYNC(0) in HEARD");
    repeat (100) @(posedge clk);
    check_schedule("HEARD", 1'b1);
    receive_sync(1'b1, 8'd128, 8'd70);
    expect_state(SESSION_UP, "SYNC(1) in HEARD");
    if (partner_slots != 8'd128 || partner_tiles != 8'd70) begin
      errors++;
      $error("advertisement %0d %0d", partner_slots, partner_tiles);
    end
    @(posedge clk);
    if (!link_up) begin
      errors++;
      $error("link_up low in UP");
    end
    sent_cycles.delete();
    repeat (100) @(posedge clk);
    if (sent_cycles.size() != 0) begin
      errors++;
      $error("SYNC sent in UP after HEARD");
    end
    receive_sync(1'b1, 8'd1, 8'd1);
    expect_state(SESSION_UP, "SYNC(1) in UP");
    if (partner_slots != 8'd128) begin
      errors++;
      $error("advertisement taken in UP");
    end

    // partner restart: SYNC(0) in UP
    entered = quiet_entries;
    receive_sync(1'b0, 8'd128, 8'd68);
    expect_state(SESSION_QUIET, "SYNC(0) in UP");
    if (restart_request) begin
      errors++;
      $error("restart request after a partner restart");
    end
    if (quiet_entries != entered + 1) begin
      errors++;
      $error("quiet_entry pulses: %0d", quiet_entries - entered);
    end

    // the core must be seen to restart before LISTEN, however long the dwell
    repeat (400) @(posedge clk);
    expect_state(SESSION_QUIET, "core restart not seen");
    core_ready <= 1'b0;
    repeat (5) @(posedge clk);
    core_ready <= 1'b1;
    wait_state(SESSION_LISTEN, 8, "core restarted");

    // LISTEN to UP directly: one SYNC(1) is owed ahead of anything else
    sent_cycles.delete();
    sent_heard.delete();
    do begin
      @(posedge clk);
    end while (sync_request);
    credit = 1'b0;
    sent_cycles.delete();
    sent_heard.delete();
    receive_sync(1'b1, 8'd120, 8'd60);
    expect_state(SESSION_UP, "SYNC(1) in LISTEN");
    if (!sync_request || !sync_request_heard) begin
      errors++;
      $error("no SYNC(1) owed after LISTEN to UP");
    end
    credit = 1'b1;
    @(posedge clk);
    @(posedge clk);
    if (sync_request) begin
      errors++;
      $error("owed SYNC(1) not cleared when sent");
    end
    if (sent_cycles.size() != 1 || !sent_heard[0]) begin
      errors++;
      $error("%0d SYNC beats sent for the owed SYNC(1)", sent_cycles.size());
    end

    // a one-cycle UP still holds link_up for four cycles
    @(posedge clk);
    core_ready <= 1'b0;
    begin
      int high;
      high = 0;
      repeat (12) begin
        @(posedge clk);
        high += int'(link_up);
      end
      if (high < 4) begin
        errors++;
        $error("link_up high for %0d cycles after UP ended", high);
      end
    end
    expect_state(SESSION_QUIET, "core not ready in UP");

    // LINK_CTRL.enable off holds QUIET, on lets the session rise again
    core_ready <= 1'b1;
    enable <= 1'b0;
    repeat (400) @(posedge clk);
    expect_state(SESSION_QUIET, "enable off");
    enable <= 1'b1;
    wait_state(SESSION_LISTEN, 8, "enable on");
    receive_sync(1'b0, 8'd128, 8'd68);
    expect_state(SESSION_HEARD, "SYNC(0) after enable");
    enable <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    expect_state(SESSION_QUIET, "enable off in HEARD");
    enable <= 1'b1;

    // the dwell is 256 cycles from the entry into QUIET
    begin
      int waited;
      waited = 0;
      while (state === SESSION_QUIET && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (waited < 250 || waited > 262) begin
        errors++;
        $error("QUIET lasted %0d cycles", waited);
      end
    end

    if (errors == 0) begin
      $display("PASS link_session_tb");
    end else begin
      $error("FAIL link_session_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(1ms);
    $error("FAIL link_session_tb: watchdog");
    $finish;
  end

endmodule
