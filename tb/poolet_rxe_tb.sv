// Poolet-RXE top-level testbench
module poolet_rxe_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import rxe_pkg::*;
  import rxe_reference_pkg::*;
  import rxe_partner_pkg::*;

  // the engine's TILES_IN_FLIGHT, as its first SYNC beat advertises it
  int engine_tiles = 0;
  localparam realtime LATENCY_OUT_LIMIT_NS = 6 * 0.6779 + 8 * 0.625;
  localparam realtime LATENCY_IN_LIMIT_NS = 7 * 0.625 + 7 * 0.6779;
  realtime loop_target_ns = 85.0;

  // Partner delay for a loop of 85 ns; the workload run measures the loop and corrects it
  localparam int PARTNER_DELAY_CYCLES = 117;
  localparam int ADAPTER_LATENCY_CYCLES = 4;

  // ------------------------------------------------------------------ clocks and resets

  realtime core_period_ns = 0.6779;
  realtime link_period_ns = 0.625;
  realtime ring_period_ns = 4.0;
  realtime scan_period_ns = 10.0;
  realtime core_phase_ns = 0.141421356;
  realtime link_phase_ns = 0.0313;
  bit core_clock_stopped = 1'b0;
  bit link_clock_stopped = 1'b0;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // ------------------------------------------------------------------ ports

  logic fab_in_valid = 1'b0;
  logic fab_in_ready;
  logic [63:0] fab_in_cmd = '0;
  logic [511:0] fab_in_data = '0;
  logic fab_out_valid;
  logic fab_out_ready = 1'b0;
  logic [63:0] fab_out_cmd;
  logic [511:0] fab_out_data;
  logic fab_snoop_valid = 1'b0;
  logic [31:0] fab_snoop_tile = '0;
  logic d2d_tx_valid;
  logic [63:0] d2d_tx_header;
  logic [511:0] d2d_tx_payload;
  logic d2d_tx_credit = 1'b0;
  logic d2d_rx_valid = 1'b0;
  logic [63:0] d2d_rx_header = '0;
  logic [511:0] d2d_rx_payload = '0;
  logic d2d_rx_credit;
  logic cfg_in_valid = 1'b0;
  logic [15:0] cfg_in_data = '0;
  logic cfg_out_valid;
  logic [15:0] cfg_out_data;
  logic dft_test_mode = 1'b0;
  logic dft_scan_en = 1'b0;
  logic dft_trigger = 1'b0;
  logic [31:0] dft_scan_in = '0;
  logic [31:0] dft_scan_out;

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

  // ------------------------------------------------------------------ bench state

  string test_name = "workload";
  string status_order[7] = '{"status_peaks", "tile_credit_waits", "rule_two_waits", "sector_credit_waits",
                             "status_resets", "status_first_access", "status_windows"};
  string status_tests[$];
  string ring_order[2] = '{"ring_reset_writes", "ring_reset_reads"};
  string ring_tests[$];
  string restart_order[2] = '{"restart_mid_tile", "link_reset_in_restart"};
  string restart_tests[$];
  string acks_order[3] = '{"acks_ahead", "acks_split", "acks_backlog"};
  string acks_tests[$];
  bit verbose = 1'b0;
  // +shift_function: the RTL's shift-mode clocking is checked at the ports (see test_capture)
  bit shift_function = 1'b0;
  rxe_tile capture_tiles[$];
  int seed = 1;
  int errors = 0;
  bit finished = 1'b0;
  realtime watchdog_ns = 30000.0;

  rxe_random random;
  bit [63:0] random_seed = 64'd1;
  rxe_engine_model engine;
  rxe_partner_engine partner;

  realtime core_edge_ns = 0.0;
  realtime link_edge_ns = 0.0;
  realtime ring_edge_ns = 0.0;
  longint core_cycles = 0;
  longint link_cycles = 0;
  longint ring_cycles = 0;

  // cycles since each reset port rose, and since it fell
  int core_since_release = 0;
  int link_since_release = 0;
  int ring_since_release = 0;
  int core_since_assert = 0;
  int link_since_assert = 0;
  int ring_since_assert = 0;

  // restart bookkeeping
  bit restart_expected = 1'b0;
  bit restart_saw_ready_low = 1'b0;
  int restart_partner_mark = 0;
  bit arrivals_reopened = 1'b0;
  int unexpected_restarts = 0;
  int partner_restarts_seen = 0;
  bit partner_held = 1'b0;
  // the partner sends a SYNC in every cycle it can while its session is not UP
  bit partner_sync_eager = 1'b0;

  // west fabric
  rxe_tile fabric_queue[$];
  rxe_tile west_lacking[$];
  bit offer_valid = 1'b0;
  rxe_tile offer_command = null;
  bit offer_sector = 1'b0;
  logic seen_in_ready = 1'b0;
  int in_valid_percent = 100;
  bit west_hold = 1'b0;
  bit early_fabric = 1'b0;
  bit pack_ahead = 1'b0;
  // a clear tile's command rides with a later sector of another tile: with nothing lacking a sector, the next
  // tile with sectors goes first
  bit fill_clear = 1'b0;
  int stray_sectors = 0;
  bit snoop_accepted = 1'b0;
  bit snoop_sent = 1'b0;
  int west_gap = 0;
  rxe_tile snoop_with_command = null;
  rxe_tile snoop_before_command = null;
  bit snoop_early = 1'b0;
  logic [31:0] snoop_queue[$];
  bit snoop_driven = 1'b0;
  logic [31:0] snoop_driven_tile = '0;
  int random_snoop_percent = 0;
  rxe_tile recent_outgoing[$];
  int sectors_in = 0;
  int in_idle_cycles = 0;
  int rx_pool_empty_cycles = 0;
  int tx_credit_empty_cycles = 0;
  int in_stall_cycles = 0;
  int in_empty_cycles = 0;
  int out_idle_cycles = 0;
  int out_stall_cycles = 0;
  int out_empty_cycles = 0;
  int sectors_out = 0;
  longint in_ready_low_since_release = 0;
  bit check_sweep = 1'b0;

  // fab_out receiver
  logic seen_out_valid = 1'b0;
  logic [63:0] seen_out_cmd = '0;
  logic [511:0] seen_out_data = '0;
  bit drove_out_ready = 1'b0;
  int out_ready_percent = 100;
  bit out_ready_hold = 1'b0;
  int out_ready_budget = -1;
  int out_ready_delay = 0;
  rxe_sector_owner out_owner;
  rxe_tile out_expected[int unsigned];
  int unsigned out_uid = 0;
  realtime out_offer_since_ns = 0.0;
  bit out_offer_new = 1'b1;
  int fab_out_tiles = 0;
  int fab_out_resends = 0;
  realtime last_out_sector_ns = 0.0;

  // adapter toward the partner, and the partner's pipeline
  rxe_beat_pipe to_partner;
  int partner_delay = PARTNER_DELAY_CYCLES;
  int tx_depth = 16;
  int tx_grant_percent = 100;
  bit tx_grant_hold = 1'b0;
  int tx_held_credits = 0;
  int tx_grants_d1 = 0;
  bit drove_tx_credit = 1'b0;
  longint tx_beat_cycles[$];
  rxe_sector_owner tx_owner;
  rxe_tile tx_expected[int unsigned];
  int unsigned tx_uid = 0;
  int syncs_seen = 0;
  bit last_sync_heard = 1'b0;
  int beats_seen = 0;

  // port counts of the current session, for the end-to-end credit checks
  int session_tiles_sent = 0;
  int session_acks_back = 0;
  int session_sectors_sent = 0;
  int session_credits_back = 0;
  int session_acks_sent = 0;
  int out_tile_limit = 255;

  // acknowledgements the engine had sent this session up to and including the beat of a watched header
  bit watch_tx_armed = 1'b0;
  logic [31:0] watch_tx_tile = '0;
  int watch_tx_acks = 0;

  // release 1.1 status registers, and the sectors the engine has launched since reset, against those the
  // west edge took (sector_base drops those a restart discarded)
  rxe_status_model status;
  longint sectors_launched = 0;
  int sector_base = 0;
  int west_sectors_history[$];

  // adapter toward the engine
  bit link_model_on = 1'b1;
  int rx_depth = 4;
  int rx_pool = 0;
  bit rx_drove = 1'b0;
  bit rx_taken_d1 = 1'b0;
  bit rx_first_beat = 1'b0;
  logic [63:0] rx_inject[$];
  int rx_reserved_beats = 0;
  // acknowledgements in the beat of a watched arriving header
  rxe_tile watch_rx_tile = null;
  int watch_rx_acks = -1;
  // flight from the partner to our adapter, in link cycles; at 0 the partner drives d2d_rx_ itself
  int return_flight = 0;
  rxe_beat_pipe from_partner;
  rxe_beat rx_arrived[$];

  // latency
  bit measure_latency = 1'b0;
  realtime latency_out_max_ns = 0.0;
  realtime latency_in_max_ns = 0.0;
  int latency_out_samples = 0;
  int latency_in_samples = 0;
  rxe_tile rx_registering = null;

  // loop measurement
  bit loop_measure = 1'b0;
  realtime loop_sum_ns = 0.0;
  int loop_samples = 0;
  realtime loop_last_ns = 0.0;
  bit out_loop_measure = 1'b0;
  realtime out_loop_sum_ns = 0.0;
  int out_loop_samples = 0;
  realtime out_loop_last_ns = 0.0;

  // ring
  logic [15:0] ring_tx_words[$];
  bit ring_tx_valid[$];
  logic [15:0] ring_rx_words[$];
  longint ring_rx_cycles[$];
  longint ring_tx_cycles[$];
  bit ring_on_scan = 1'b0;

  // ------------------------------------------------------------------ reporting

  function automatic void fail(string text);
    errors++;
    if (errors <= 200) $display("BENCH FAIL %0.3f ns %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("BENCH %0.3f ns %s", $realtime, text);
  endfunction

  function automatic void collect_model_failures();
    while (engine.failures.size() > 0) fail(engine.failures.pop_front());
    while (partner.failures.size() > 0) fail({"partner: ", partner.failures.pop_front()});
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    collect_model_failures();
    $display("BENCH END test=%s seed=%0d failures=%0d", test_name, seed, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // ------------------------------------------------------------------ clock generators

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #(core_phase_ns);
    forever begin
      if (!core_clock_stopped) core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    #(link_phase_ns);
    forever begin
      if (!link_clock_stopped) link_clk = 1'b1;
      #(link_period_ns / 2.0);
      link_clk = 1'b0;
      #(link_period_ns / 2.0);
    end
  end

  initial begin
    #(0.371);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  initial begin
    #(1.23);
    forever begin
      scan_clk = 1'b1;
      #(scan_period_ns / 2.0);
      scan_clk = 1'b0;
      #(scan_period_ns / 2.0);
    end
  end

  // reset age counters, on the port's own clock
  always @(posedge core_clk) begin
    if (core_rst_n) core_since_release = core_since_release + 1;
    else core_since_assert = core_since_assert + 1;
  end

  always @(posedge link_clk) begin
    if (link_rst_n) link_since_release = link_since_release + 1;
    else link_since_assert = link_since_assert + 1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n) ring_since_release = ring_since_release + 1;
    else ring_since_assert = ring_since_assert + 1;
  end

  // Outputs fall on the first edge after a reset port falls. The ports start low, with no edge, and the
  // clock controllers need a few edges before they pass the clock, so the first reset gets four.
  bit core_fell = 1'b0;
  bit link_fell = 1'b0;
  bit ring_fell = 1'b0;

  function automatic int settle_edges(bit fell);
    return fell ? 1 : 4;
  endfunction

  always @(negedge core_rst_n) begin
    core_fell = 1'b1;
    core_since_assert = 0;
    core_since_release = 0;
  end

  always @(negedge link_rst_n) begin
    link_fell = 1'b1;
    link_since_assert = 0;
    link_since_release = 0;
  end

  always @(negedge ring_rst_n) begin
    ring_fell = 1'b1;
    ring_since_assert = 0;
    ring_since_release = 0;
  end

  // a domain takes transfers from the third rising edge after its reset port rises
  function automatic bit core_running();
    return core_rst_n && core_since_release >= 2;
  endfunction

  function automatic bit link_running();
    return link_rst_n && link_since_release >= 2;
  endfunction

  function automatic bit ring_running();
    return ring_rst_n && ring_since_release >= 2;
  endfunction

  // ------------------------------------------------------------------ west fabric

  function automatic void fabric_reset();
    west_lacking.delete();
    offer_valid = 1'b0;
    offer_command = null;
    offer_sector = 1'b0;
    snoop_with_command = null;
    out_owner.clear();
    out_expected.delete();
    seen_out_valid = 1'b0;
    out_offer_new = 1'b1;
  endfunction

  // the next transfer on fab_in: a sector of the oldest command still lacking one, and a command that
  // rides with its first sector, or alone when it has none (with fill_clear, on a later sector of another tile)
  task automatic build_offer();
    rxe_tile tile;
    rxe_tile owner;
    logic [511:0] data;
    bit command;
    bit sector;
    bit pause;
    tile_fields_t fields;
    fields = '0;
    command = 1'b0;
    sector = 1'b0;
    pause = 1'b0;
    data = random.sector();

    // a sector that no command lacks, which the engine must drop
    if (stray_sectors > 0 && west_lacking.size() == 0 && !west_hold) begin
      stray_sectors--;
      offer_command = null;
      offer_sector = 1'b0;
      offer_valid = 1'b1;
      fab_in_cmd <= make_command(1'b0, 1'b1, OP_TILE, fields);
      fab_in_data <= data;
      return;
    end

    if (west_lacking.size() > 0) begin
      owner = west_lacking[0];
      data = owner.data[owner.received];
      sector = 1'b1;
    end
    tile = null;
    if (!west_hold && fabric_queue.size() > 0) tile = fabric_queue[0];
    if (tile != null) begin
      if (tile == snoop_before_command) begin
        snoop_early = 1'b1;
        snoop_before_command = null;
        pause = 1'b1;
      end else if (tile.gap > 0) begin
        if (!sector) begin
          west_gap = tile.gap - 1;
          tile.gap = 0;
        end
        pause = 1'b1;
      end
    end
    if (tile != null && !pause && fill_clear && tile.sectors() == 0 && !sector) begin
      foreach (fabric_queue[i])
        if (fabric_queue[i].sectors() > 0) begin
          if (fabric_queue[i].gap == 0 && fabric_queue[i] != snoop_before_command) tile = fabric_queue[i];
          break;
        end
    end
    if (tile != null && !pause) begin
      if (tile.sectors() == 0) command = 1'b1;
      else if (!sector) begin
        command = 1'b1;
        data = tile.data[0];
        sector = 1'b1;
      end else if (pack_ahead && west_lacking.size() < 4) command = 1'b1;
      else if (early_fabric && west_lacking.size() < 2 && random.chance(30)) command = 1'b1;
    end
    if (pause && sector) pause = 1'b0;
    offer_command = null;
    if (command) begin
      offer_command = tile;
      fields = tile.fields;
    end
    offer_sector = sector;
    offer_valid = command || sector;
    fab_in_cmd <= make_command(command, sector, OP_TILE, fields);
    fab_in_data <= data;
  endtask

  function automatic void west_accepted();
    rxe_tile tile;
    rxe_tile owner;
    if (offer_command != null) begin
      tile = null;
      foreach (fabric_queue[i])
        if (fabric_queue[i] == offer_command && (i == 0 || fill_clear)) begin
          tile = fabric_queue[i];
          fabric_queue.delete(i);
          break;
        end
      if (tile == null) fail("bench: fabric queue out of step");
      tile.received = 0;
      // a RESEND on fab_out from this edge on counts as offered by this edge
      engine.outgoing_command(tile, core_edge_ns,
                              fab_out_valid === 1'b1 && fab_out_cmd[C_COMMAND_VALID] &&
                              fab_out_cmd[C_OPCODE_LSB +: 2] == OP_RESEND && fab_out_cmd[31:0] == tile.fields.tile);
      recent_outgoing.push_back(tile);
      if (snoop_accepted) snoop_queue.push_back(tile.fields.tile);
      if (recent_outgoing.size() > 16) void'(recent_outgoing.pop_front());
      if (tile.sectors() > 0) west_lacking.push_back(tile);
    end
    if (offer_sector) begin
      owner = west_lacking[0];
      owner.received++;
      if (owner.received == owner.sectors()) void'(west_lacking.pop_front());
      sectors_in++;
    end
  endfunction

  function automatic void fab_out_transfer();
    tile_fields_t fields;
    rxe_tile tile;
    rxe_tile expected;
    rxe_tile owner;
    rxe_tile complete;
    logic [1:0] opcode;
    if (seen_out_cmd[C_COMMAND_VALID]) begin
      opcode = seen_out_cmd[C_OPCODE_LSB +: 2];
      if (seen_out_cmd[59:42] != '0) fail($sformatf("fab_out command bits 59:42 not zero: %016h", seen_out_cmd));
      if (opcode == OP_RESEND) begin
        if (seen_out_cmd[41:32] != '0) fail($sformatf("fab_out RESEND with fields: %016h", seen_out_cmd));
        fab_out_resends++;
        engine.resend_command(seen_out_cmd[31:0]);
      end else if (opcode == OP_TILE) begin
        fields = seen_out_cmd[TILE_FIELD_BITS-1:0];
        tile = new(out_uid++, fields);
        if (tile.sectors() > MAX_SECTORS) fail($sformatf("fab_out sector count %0d", tile.sectors()));
        expected = engine.delivery_command(tile.fields, core_edge_ns);
        fab_out_tiles++;
        if (measure_latency && expected != null) if (expected.registered_ns != 0.0) begin
          if (out_offer_since_ns - expected.registered_ns > latency_in_max_ns)
            latency_in_max_ns = out_offer_since_ns - expected.registered_ns;
          latency_in_samples++;
          if (out_offer_since_ns - expected.registered_ns > LATENCY_IN_LIMIT_NS)
            fail($sformatf("arriving latency %0.3f ns over %0.3f ns for %s",
                           out_offer_since_ns - expected.registered_ns, LATENCY_IN_LIMIT_NS,
                           fields_text(tile.fields)));
        end
        if (expected != null) begin
          out_expected[tile.uid] = expected;
          out_owner.command(tile);
          if (tile.sectors() == 0) begin
            engine.delivery_complete(expected, tile, core_edge_ns);
            out_expected.delete(tile.uid);
          end
        end
      end else fail($sformatf("fab_out reserved opcode: %016h", seen_out_cmd));
    end
    if (seen_out_cmd[C_SECTOR_VALID]) begin
      complete = out_owner.sector(seen_out_data, owner);
      sectors_out++;
      if (loop_measure) begin
        if (loop_last_ns != 0.0) begin
          loop_sum_ns += core_edge_ns - loop_last_ns;
          loop_samples++;
        end
        loop_last_ns = core_edge_ns;
      end
      if (owner == null) fail("fab_out sector with no tile lacking sectors");
      if (complete != null) begin
        if (out_expected.exists(complete.uid)) begin
          engine.delivery_complete(out_expected[complete.uid], complete, core_edge_ns);
          out_expected.delete(complete.uid);
        end
      end
    end
  endfunction

  task automatic core_cycle();
    bit transfer;
    bit accepted;
    logic [31:0] snoop_tile;
    core_cycles++;

    // reset: outputs fall and the fabric starts over
    if (!core_rst_n) begin
      if (core_since_assert >= settle_edges(core_fell) && (fab_in_ready !== 1'b0 || fab_out_valid !== 1'b0))
        fail($sformatf("core reset: fab_in_ready %b fab_out_valid %b", fab_in_ready, fab_out_valid));
      fabric_reset();
      seen_in_ready = 1'b0;
      fab_in_valid <= 1'b0;
      fab_snoop_valid <= 1'b0;
      snoop_driven = 1'b0;
      drove_out_ready = 1'b0;
      fab_out_ready <= 1'b0;
      return;
    end
    if (core_since_release < 1) return;
    if ($isunknown(fab_in_ready) || $isunknown(fab_out_valid))
      fail($sformatf("core outputs unknown: fab_in_ready %b fab_out_valid %b", fab_in_ready, fab_out_valid));

    // what happened at this edge: fab_out first, then commands, then the snoop
    accepted = offer_valid && seen_in_ready;
    if (!offer_valid) in_idle_cycles++;
    else if (!seen_in_ready) in_stall_cycles++;
    else if (!offer_sector) in_empty_cycles++;
    if (!seen_out_valid) out_idle_cycles++;
    else if (!drove_out_ready) out_stall_cycles++;
    else if (!seen_out_cmd[C_SECTOR_VALID]) out_empty_cycles++;
    if (seen_out_valid && drove_out_ready) begin
      fab_out_transfer();
      out_offer_new = 1'b1;
    end else if (seen_out_valid && !drove_out_ready) begin
      if (fab_out_valid !== 1'b1 || fab_out_cmd !== seen_out_cmd || fab_out_data !== seen_out_data)
        fail("fab_out offer changed before the fabric took it");
    end
    if (accepted) begin
      west_accepted();
      offer_valid = 1'b0;
    end
    if (snoop_driven) begin
      engine.snoop(snoop_driven_tile, core_edge_ns);
      if (verbose) note($sformatf("snoop %08h", snoop_driven_tile));
    end

    // what the engine shows now
    if (fab_out_valid && out_offer_new) begin
      out_offer_since_ns = core_edge_ns;
      out_offer_new = 1'b0;
    end
    seen_out_valid = fab_out_valid;
    seen_out_cmd = fab_out_cmd;
    seen_out_data = fab_out_data;
    seen_in_ready = fab_in_ready;
    if (check_sweep && fab_in_ready && core_since_release < 258)
      fail($sformatf("fab_in_ready high %0d cycles after the core reset, inside the sweep", core_since_release));
    if (restart_expected && !fab_in_ready) restart_saw_ready_low = 1'b1;

    // next offer on fab_in: an offer not taken stays, unless the fabric is told to hold
    if (offer_valid && west_hold && offer_command != null) offer_valid = 1'b0;
    if (!offer_valid) begin
      if (west_gap > 0) west_gap--;
      else if (in_valid_percent >= 100 || random.chance(in_valid_percent)) build_offer();
    end
    fab_in_valid <= offer_valid;

    // snoops
    snoop_driven = 1'b0;
    if (snoop_early) begin
      snoop_early = 1'b0;
      snoop_driven = 1'b1;
      snoop_driven_tile = fabric_queue[0].fields.tile;
    end else if (snoop_with_command != null && offer_command == snoop_with_command && seen_in_ready) begin
      snoop_driven = 1'b1;
      snoop_driven_tile = snoop_with_command.fields.tile;
      snoop_with_command = null;
    end else if (snoop_queue.size() > 0) begin
      snoop_driven = 1'b1;
      snoop_driven_tile = snoop_queue.pop_front();
    end else if (random_snoop_percent > 0 && recent_outgoing.size() > 0 && random.chance(random_snoop_percent)) begin
      snoop_driven = 1'b1;
      snoop_driven_tile = recent_outgoing[random.below(recent_outgoing.size())].fields.tile;
    end
    fab_snoop_valid <= snoop_driven;
    fab_snoop_tile <= snoop_driven ? snoop_driven_tile : random.next64()[31:0];

    // ready for fab_out
    transfer = !out_ready_hold && (out_ready_percent >= 100 || random.chance(out_ready_percent));
    if (out_ready_delay > 0) begin
      out_ready_delay--;
      transfer = 1'b0;
    end
    if (out_ready_budget == 0) transfer = 1'b0;
    if (transfer && out_ready_budget > 0 && seen_out_valid) out_ready_budget--;
    drove_out_ready = transfer;
    fab_out_ready <= transfer;
  endtask

  always @(posedge core_clk) begin
    core_edge_ns = $realtime;
    #(0.1);
    if (!finished && link_model_on) core_cycle();
  end

  // ------------------------------------------------------------------ east: adapter, partner and monitors

  function automatic void link_model_reset();
    tx_held_credits = 0;
    tx_grants_d1 = 0;
    drove_tx_credit = 1'b0;
    tx_beat_cycles.delete();
    rx_pool = rx_depth;
    rx_drove = 1'b0;
    rx_taken_d1 = 1'b0;
    from_partner.beats.delete();
    rx_arrived.delete();
    tx_owner.clear();
    tx_expected.delete();
  endfunction

  function automatic void session_counts_reset();
    session_tiles_sent = 0;
    session_acks_back = 0;
    session_sectors_sent = 0;
    session_credits_back = 0;
    session_acks_sent = 0;
  endfunction

  function automatic void tx_beat(logic [63:0] header, logic [511:0] payload);
    tile_fields_t fields;
    logic [1:0] kind;
    rxe_tile tile;
    rxe_tile expected;
    rxe_tile owner;
    rxe_tile complete;
    int limit;
    kind = header[H_KIND_LSB +: 2];
    beats_seen++;
    if (tx_held_credits <= 0) fail("d2d_tx beat without an adapter credit");
    tx_held_credits--;
    tx_beat_cycles.push_back(link_cycles);
    if (header[60:58] != 3'b000) fail($sformatf("d2d_tx header bits 60:58 set: %016h", header));
    if (kind == KIND_SYNC) begin
      syncs_seen++;
      last_sync_heard = header[H_HEARD];
      if (header[H_SECTOR_VALID] || header[56:51] != '0)
        fail($sformatf("d2d_tx SYNC with a sector or returns: %016h", header));
      if (engine_tiles == 0) begin
        engine_tiles = int'(header[15:8]);
        if (out_tile_limit > engine_tiles) out_tile_limit = engine_tiles;
        note($sformatf("engine advertises %0d tiles in flight", engine_tiles));
        if (engine_tiles < 16 || engine_tiles > 80)
          fail($sformatf("d2d_tx SYNC advertises %0d tiles, outside 16 to 80", engine_tiles));
      end
      if (header[7:0] != 8'(SLOTS) || header[15:8] != 8'(engine_tiles) || header[41:16] != '0)
        fail($sformatf("d2d_tx SYNC advertises %0d slots and %0d tiles", header[7:0], header[15:8]));
      session_counts_reset();
      partner.ledger.session();
      tx_owner.clear();
      tx_expected.delete();
    end else if (kind == 2'b11) begin
      fail($sformatf("d2d_tx reserved header kind: %016h", header));
    end else begin
      session_acks_sent += int'(header[H_ACKS_LSB +: 3]);
      if (kind == KIND_TILE) begin
        fields = header[TILE_FIELD_BITS-1:0];
        if (watch_tx_armed && fields.tile == watch_tx_tile) begin
          watch_tx_armed = 1'b0;
          watch_tx_acks = session_acks_sent;
        end
        tile = new(tx_uid++, fields);
        if (tile.sectors() > MAX_SECTORS) fail($sformatf("d2d_tx sector count %0d", tile.sectors()));

        expected = engine.outgoing_header(header, link_edge_ns);
        session_tiles_sent++;
        limit = out_tile_limit < partner.advertised_tiles ? out_tile_limit : partner.advertised_tiles;
        if (limit > engine_tiles) limit = engine_tiles;
        if (session_tiles_sent - session_acks_back > limit)
          fail($sformatf("engine has %0d tiles unacknowledged, limit %0d", session_tiles_sent - session_acks_back,
                         limit));
        if (expected != null) begin
          if (measure_latency) begin
            if (link_edge_ns - expected.accepted_ns > latency_out_max_ns)
              latency_out_max_ns = link_edge_ns - expected.accepted_ns;
            latency_out_samples++;
            if (link_edge_ns - expected.accepted_ns > LATENCY_OUT_LIMIT_NS)
              fail($sformatf("outgoing latency %0.3f ns over %0.3f ns for %s", link_edge_ns - expected.accepted_ns,
                             LATENCY_OUT_LIMIT_NS, fields_text(tile.fields)));
          end
          tx_expected[tile.uid] = expected;
          tx_owner.command(tile);
          if (snoop_sent) snoop_queue.push_back(expected.fields.tile);
          if (tile.sectors() == 0) tx_expected.delete(tile.uid);
        end
      end
      partner.ledger.launched(kind == KIND_TILE, header[H_SECTOR_VALID]);
      if (header[H_SECTOR_VALID] && out_loop_measure) begin
        if (out_loop_last_ns != 0.0) begin
          out_loop_sum_ns += link_edge_ns - out_loop_last_ns;
          out_loop_samples++;
        end
        out_loop_last_ns = link_edge_ns;
      end
      if (header[H_SECTOR_VALID]) begin
        sectors_launched++;
        session_sectors_sent++;
        if (session_sectors_sent - session_credits_back > partner.advertised_slots)
          fail($sformatf("engine has %0d sectors outstanding, partner advertised %0d",
                         session_sectors_sent - session_credits_back, partner.advertised_slots));
        complete = tx_owner.sector(payload, owner);
        if (owner == null) fail("d2d_tx sector with no tile lacking sectors");
        if (complete != null) if (tx_expected.exists(complete.uid)) begin
          engine.outgoing_complete(tx_expected[complete.uid], complete);
          tx_expected.delete(complete.uid);
        end
      end
    end
    to_partner.push(header, payload, link_cycles + ADAPTER_LATENCY_CYCLES + partner_delay);
  endfunction

  function automatic void rx_beat_driven(logic [63:0] header, rxe_tile started);
    int acks;
    acks = int'(header[H_ACKS_LSB +: 3]);
    if (started != null && started == watch_rx_tile) watch_rx_acks = acks;
    session_acks_back += acks;
    session_credits_back += int'(header[H_CREDITS_LSB +: 3]);
    partner.ledger.returned(acks, int'(header[H_CREDITS_LSB +: 3]));
    if (acks > 0) engine.acknowledged(acks, $realtime);
    if (started != null) begin
      engine.arriving_header(started, $realtime);
      started.registered_ns = link_edge_ns + link_period_ns;
      if (verbose)
        note($sformatf("model: %s version %0d fresh %0d %s%s", fields_text(started.fields), started.version,
                       started.fresh, started.deliver ? "delivered" : "drained", started.optional ? ", optional" : ""));
    end
  endfunction

  task automatic link_cycle();
    rxe_beat beat;
    logic [63:0] header;
    logic [511:0] payload;
    rxe_tile started;
    bit grant;
    int occupancy;
    link_cycles++;

    if (!link_rst_n) begin
      if (link_since_assert >= settle_edges(link_fell) && (d2d_tx_valid !== 1'b0 || d2d_rx_credit !== 1'b0))
        fail($sformatf("link reset: d2d_tx_valid %b d2d_rx_credit %b", d2d_tx_valid, d2d_rx_credit));
      link_model_reset();
      d2d_tx_credit <= 1'b0;
      d2d_rx_valid <= 1'b0;
      partner.step();
      while ((beat = to_partner.pop_due(link_cycles)) != null) if (!partner_held) partner.receive(beat.header, beat.payload);
      return;
    end
    if (link_since_release < 1) begin
      partner.step();
      return;
    end
    if ($isunknown(d2d_tx_valid) || $isunknown(d2d_rx_credit))
      fail($sformatf("link outputs unknown: d2d_tx_valid %b d2d_rx_credit %b", d2d_tx_valid, d2d_rx_credit));

    // a grant registered at the previous edge may be spent by a beat launched at this one
    tx_held_credits += tx_grants_d1;
    tx_grants_d1 = drove_tx_credit ? 1 : 0;

    // the engine's beat and credit
    if (tx_held_credits == 0) tx_credit_empty_cycles++;
    if (d2d_tx_valid) tx_beat(d2d_tx_header, d2d_tx_payload);
    if (d2d_rx_credit !== rx_taken_d1)
      fail($sformatf("d2d_rx_credit %b, expected %b", d2d_rx_credit, rx_taken_d1));
    if (d2d_rx_credit) rx_pool++;
    rx_taken_d1 = rx_drove && link_running();

    // partner side
    partner.step();
    if (partner_sync_eager && !partner.is_up()) partner.sync_timer = 0;
    while ((beat = to_partner.pop_due(link_cycles)) != null) if (!partner_held) partner.receive(beat.header, beat.payload);
    reopen_arrivals();
    if (partner.restarts != partner_restarts_seen) begin
      partner_restarts_seen = partner.restarts;
      if (!restart_expected) begin
        unexpected_restarts++;
        fail("partner session dropped from UP without a restart in progress");
      end
    end

    // grants toward the engine
    while (tx_beat_cycles.size() > 0 && tx_beat_cycles[0] + ADAPTER_LATENCY_CYCLES <= link_cycles)
      void'(tx_beat_cycles.pop_front());
    occupancy = tx_held_credits + tx_grants_d1 + tx_beat_cycles.size();
    grant = link_running() && !tx_grant_hold && occupancy < tx_depth &&
            (tx_grant_percent >= 100 || random.chance(tx_grant_percent));
    drove_tx_credit = grant;
    d2d_tx_credit <= grant;

    // the partner's next beat
    rx_drove = 1'b0;
    if (rx_first_beat && link_running()) begin
      rx_first_beat = 1'b0;
      rx_drove = 1'b1;
      rx_pool--;
      d2d_rx_valid <= 1'b1;
      d2d_rx_header <= make_header(KIND_TILE, 1'b1, 1'b0, 7, 7, 1'b1, 8'd0, make_fields(32'h0010_7777, 1, 0, 0));
      d2d_rx_payload <= random.sector();
    end else if (rx_inject.size() > 0 && partner.tx_lacking.size() == 0 && rx_pool > 0 && link_running()) begin
      // beats of the bench's own, sent only where no tile of the partner still lacks sectors
      rx_drove = 1'b1;
      rx_pool--;
      d2d_rx_valid <= 1'b1;
      d2d_rx_header <= rx_inject.pop_front();
      d2d_rx_payload <= random.sector();
    end else if (rx_reserved_beats > 0 && partner.tx_lacking.size() > 0 && rx_pool > 0 && link_running()) begin
      rx_reserved_beats--;
      rx_drove = 1'b1;
      rx_pool--;
      header = make_header(2'b11, 1'b1, 1'b0, 7, 7, 1'b0, 8'd0, '0);
      header[41:0] = random.next64()[41:0];
      d2d_rx_valid <= 1'b1;
      d2d_rx_header <= header;
      d2d_rx_payload <= random.sector();
    end else if (return_flight > 0) begin
      // The partner launches into the flight between the dies, and the adapter drives what has come in once it
      // holds a credit of ours
      if (link_running() && !partner_held && partner.transmit(header, payload, started))
        from_partner.push(header, header[H_SECTOR_VALID] ? payload : random.sector(), link_cycles + return_flight,
                          started);
      while ((beat = from_partner.pop_due(link_cycles)) != null) rx_arrived.push_back(beat);
      if (rx_arrived.size() > 0 && rx_pool > 0 && link_running()) begin
        beat = rx_arrived.pop_front();
        rx_drove = 1'b1;
        rx_pool--;
        d2d_rx_valid <= 1'b1;
        d2d_rx_header <= beat.header;
        d2d_rx_payload <= beat.payload;
        rx_beat_driven(beat.header, beat.started);
      end else begin
        if (rx_arrived.size() > 0) rx_pool_empty_cycles++;
        d2d_rx_valid <= 1'b0;
        d2d_rx_header <= random.next64();
        d2d_rx_payload <= random.sector();
      end
    end else if (link_running() && rx_pool == 0 && (partner.tx_lacking.size() > 0 || partner.tx_queue.size() > 0)) begin
      rx_pool_empty_cycles++;
      d2d_rx_valid <= 1'b0;
    end else if (link_running() && rx_pool > 0 && !partner_held &&
                 partner.transmit(header, payload, started)) begin
      rx_drove = 1'b1;
      rx_pool--;
      d2d_rx_valid <= 1'b1;
      d2d_rx_header <= header;
      d2d_rx_payload <= header[H_SECTOR_VALID] ? payload : random.sector();
      rx_beat_driven(header, started);
    end else begin
      d2d_rx_valid <= 1'b0;
      d2d_rx_header <= random.next64();
      d2d_rx_payload <= random.sector();
    end
  endtask

  always @(posedge link_clk) begin
    link_edge_ns = $realtime;
    #(0.1);
    if (!finished && link_model_on) link_cycle();
  end

  // ------------------------------------------------------------------ north: ring master

  task automatic ring_cycle();
    ring_cycles++;
    if (!ring_rst_n) begin
      if (ring_since_assert >= settle_edges(ring_fell) && cfg_out_valid !== 1'b0)
        fail($sformatf("ring reset: cfg_out_valid %b", cfg_out_valid));
      cfg_in_valid <= 1'b0;
      return;
    end
    if (ring_since_release < 1) return;
    if ($isunknown(cfg_out_valid)) fail("cfg_out_valid unknown");
    if (cfg_out_valid) begin
      ring_rx_words.push_back(cfg_out_data);
      ring_rx_cycles.push_back(ring_cycles);
    end
    if (ring_tx_words.size() > 0 && ring_running()) begin
      cfg_in_valid <= ring_tx_valid.pop_front();
      cfg_in_data <= ring_tx_words.pop_front();
      ring_tx_cycles.push_back(ring_cycles);
    end else begin
      cfg_in_valid <= 1'b0;
      cfg_in_data <= random.next64()[15:0];
    end
  endtask

  always @(posedge ring_clk) begin
    ring_edge_ns = $realtime;
    #(0.5);
    if (!finished && !ring_on_scan) ring_cycle();
  end

  function automatic logic [15:0] ring_header(logic [1:0] op, bit error, int node, logic [7:0] address);
    logic [15:0] word;
    word = '0;
    word[R_OP_LSB +: 2] = op;
    word[R_ERROR] = error;
    word[R_NODE_LSB +: 5] = 5'(node);
    word[R_ADDR_LSB +: 8] = address;
    return word;
  endfunction

  // one access to our node; returns the response data and error bit
  task automatic ring_access(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] read_data,
                             output bit error, input int gap = 0);
    logic [15:0] word;
    int waited;
    ring_rx_words.delete();
    ring_rx_cycles.delete();
    ring_tx_words.push_back(ring_header(write ? RING_WRITE : RING_READ, 1'b0, 0, address));
    ring_tx_valid.push_back(1'b1);
    for (int i = 0; i < gap; i++) begin
      ring_tx_words.push_back(16'h0000);
      ring_tx_valid.push_back(1'b0);
    end
    ring_tx_words.push_back(data);
    ring_tx_valid.push_back(1'b1);
    waited = 0;
    read_data = '0;
    error = 1'b1;
    forever begin
      @(posedge ring_clk);
      #(1.0);
      waited++;
      while (ring_rx_words.size() >= 1 && ring_rx_words[0][R_OP_LSB +: 2] == 2'b00) begin
        void'(ring_rx_words.pop_front());
        void'(ring_rx_cycles.pop_front());
      end
      if (ring_rx_words.size() >= 2) begin
        word = ring_rx_words.pop_front();
        void'(ring_rx_cycles.pop_front());
        read_data = ring_rx_words.pop_front();
        void'(ring_rx_cycles.pop_front());
        error = word[R_ERROR];
        if (word[R_OP_LSB +: 2] != RING_RESPONSE || word[R_NODE_LSB +: 5] != 5'd0 || word[R_ADDR_LSB +: 8] != address)
          fail($sformatf("ring response header %04h for an access to %02h", word, address));
        if (write && !error && read_data != 16'h0000)
          fail($sformatf("ring write response data %04h, expected 0", read_data));
        if (error && read_data != 16'h0000) fail($sformatf("ring error response data %04h, expected 0", read_data));
        return;
      end
      if (waited > 200) begin
        fail($sformatf("no ring response to an access to %02h", address));
        return;
      end
    end
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] data);
    bit error;
    ring_access(1'b0, address, 16'h0000, data, error);
    if (error) fail($sformatf("ring read of %02h got an error response", address));
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data);
    logic [15:0] response;
    bit error;
    ring_access(1'b1, address, data, response, error);
    if (error) fail($sformatf("ring write of %02h got an error response", address));
  endtask

  task automatic ring_expect(logic [7:0] address, logic [15:0] expected, string name);
    logic [15:0] data;
    ring_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %04h, expected %04h", name, data, expected));
  endtask

  task automatic ring_expect_range(logic [7:0] address, rxe_count_range range, string name);
    logic [15:0] data;
    ring_read(address, data);
    note($sformatf("%s reads %0d, model %0d to %0d", name, data, range.low, range.high));
    if (!range.holds(int'(data)))
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, data, range.low, range.high));
  endtask

  // ------------------------------------------------------------------ traffic

  int unsigned tile_uid = 1;

  // Boundary columns: strides of 240, 480 and 1,920 tiles, and powers of two. Outgoing and arriving tiles
  // keep to different halves of the metadata rows, so that an arriving write never evicts an outgoing
  // tile's entry at a moment the ports cannot show.
  function automatic logic [31:0] boundary_tile(bit arriving);
    int unsigned stride;
    logic [31:0] base;
    logic [31:0] tile;
    case (random.below(5))
      0: stride = 240;
      1: stride = 480;
      2: stride = 1920;
      3: stride = 256;
      default: stride = 1024;
    endcase
    base = arriving ? 32'h0010_00ef : 32'h0000_0000;
    do tile = base + stride * random.below(512);
    while (meta_index(tile)[7] != arriving);
    return tile;
  endfunction

  function automatic rxe_tile make_tile(logic [31:0] address, int sectors);
    rxe_tile tile;
    tile_fields_t fields;
    fields = make_fields(address, sectors, int'(random.below(8)), int'(random.below(16)));
    tile = new(tile_uid++, fields);
    for (int k = 0; k < MAX_SECTORS; k++) tile.data[k] = random.sector();
    return tile;
  endfunction

  // Throughput mixes, measured outside sign-off by extra arguments of the workload run. +mix= sets every tile's
  // sector count (0_to_4, 1_to_3 or 2), and addresses are random unless +stride= lists boundary-column strides
  // (240,1920). +arriving_alone leaves the west edge idle, and +headers_ahead lets both fabrics send commands up
  // to four tiles ahead of their first sector. +fill_clear lets both put a clear tile's command on a later sector
  // of another tile, so that our fabric fills every transfer. +warmup= and +window= are in core cycles.
  string mix = "";
  string mix_stride_text = "random";
  int unsigned mix_strides[$];
  bit arriving_alone = 1'b0;
  bit headers_ahead = 1'b0;
  bit clear_filled = 1'b0;
  int warmup_cycles = 4000;
  int window_cycles = 10000;
  logic [15:0] mix_counts_open[3];

  function automatic void mix_arguments();
    string strides;
    int start;
    headers_ahead = $test$plusargs("headers_ahead");
    clear_filled = $test$plusargs("fill_clear");
    void'($value$plusargs("mix=%s", mix));
    if (mix == "") return;
    if (!(mix inside {"0_to_4", "1_to_3", "2"})) fail($sformatf("unknown mix %s", mix));
    if ($value$plusargs("stride=%s", strides)) begin
      mix_stride_text = strides;
      start = 0;
      for (int i = 0; i <= strides.len(); i++) begin
        if (i == strides.len() || strides[i] == ",") begin
          if (i > start) mix_strides.push_back(strides.substr(start, i - 1).atoi());
          start = i + 1;
        end
      end
      if (mix_strides.size() == 0) fail($sformatf("bad stride list %s", strides));
      foreach (mix_strides[i]) if (mix_strides[i] == 0) fail($sformatf("bad stride list %s", strides));
    end
    arriving_alone = $test$plusargs("arriving_alone");
    void'($value$plusargs("warmup=%d", warmup_cycles));
    void'($value$plusargs("window=%d", window_cycles));
  endfunction

  function automatic logic [31:0] mix_address(bit arriving);
    logic [31:0] tile;
    int unsigned stride;
    if (mix_strides.size() == 0) begin
      do tile = random.next64()[31:0];
      while (meta_index(tile)[7] != arriving);
      return tile;
    end
    stride = mix_strides[random.below(mix_strides.size())];
    do tile = (arriving ? 32'h0010_00ef : 32'h0000_0000) + stride * random.below(512);
    while (meta_index(tile)[7] != arriving);
    return tile;
  endfunction

  function automatic rxe_tile random_tile(bit arriving);
    logic [31:0] address;
    int sectors;
    if (mix == "") return make_tile(boundary_tile(arriving), workload_sizes ? 2 : int'(random.below(5)));
    address = mix_address(arriving);
    case (mix)
      "1_to_3": sectors = 1 + int'(random.below(3));
      "2": sectors = 2;
      default: sectors = int'(random.below(5));
    endcase
    return make_tile(address, sectors);
  endfunction

  // The judged workload run sends tiles of two sectors, the average that the throughput requirement names. Tiles
  // of zero to four sectors, as the other runs send, cannot be offered at one sector per cycle once each
  // command rides with its first sector, because a clear tile's command then often needs a transfer of its own.
  bit workload_sizes = 1'b0;

  // keeps both sides busy while fill_on is set
  bit fill_outgoing = 1'b0;
  bit fill_arriving = 1'b0;
  int fill_depth = 48;

  always @(posedge core_clk) begin
    #(0.05);
    if (fill_outgoing) while (fabric_queue.size() < fill_depth) fabric_queue.push_back(random_tile(1'b0));
    if (fill_arriving) while (partner.tx_queue.size() < fill_depth) partner.queue_tile(random_tile(1'b1));
  end

  function automatic void send_out(rxe_tile tile);
    if (verbose) note($sformatf("queue out %s", fields_text(tile.fields)));
    fabric_queue.push_back(tile);
  endfunction

  function automatic void send_in(rxe_tile tile);
    if (verbose) note($sformatf("queue in %s", fields_text(tile.fields)));
    partner.queue_tile(tile);
  endfunction

  // The test thread wakes a little after the edge, once every process of the edge has run, so that the
  // order of processes at one time step never changes the stimulus.
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(0.13);
  endtask

  task automatic wait_link(int cycles);
    repeat (cycles) @(posedge link_clk);
    #(0.14);
  endtask

  // waits until every expected transfer has happened and all credits are home
  task automatic wait_quiet(realtime timeout_ns, string where);
    realtime start_ns;
    start_ns = $realtime;
    forever begin
      wait_core(16);
      collect_model_failures();
      if (fabric_queue.size() == 0 && west_lacking.size() == 0 && engine.required_pending() == 0 &&
          engine.outgoing_live.size() == 0 && partner.quiet() && partner.sectors_outstanding == 0 &&
          to_partner.beats.size() == 0 && from_partner.beats.size() == 0 && rx_arrived.size() == 0 &&
          out_owner.idle())
        break;
      if ($realtime - start_ns > timeout_ns) begin
        fail($sformatf("%s: not quiet after %0.0f ns:%s; fabric queue %0d, lacking %0d, engine live %0d; partner unacked %0d, sectors out %0d, owed %0d/%0d, tx queue %0d",
                       where, timeout_ns, engine.pending_text(), fabric_queue.size(), west_lacking.size(),
                       engine.outgoing_live.size(), partner.tx_unacked.size(), partner.sectors_outstanding,
                       partner.credits_owed, partner.acks_owed, partner.tx_queue.size()));
        engine.resends.delete();
        break;
      end
    end
    wait_link(48);
  endtask

  task automatic wait_up(realtime timeout_ns, string where);
    realtime start_ns;
    start_ns = $realtime;
    while (!(partner.is_up() && seen_in_ready && core_running() && link_running())) begin
      wait_core(4);
      if ($realtime - start_ns > timeout_ns) begin
        fail($sformatf("%s: link session not up after %0.0f ns (partner state %0d, fab_in_ready %b)", where,
                       timeout_ns, partner.state, seen_in_ready));
        return;
      end
    end
  endtask

  // A restart of either side: everything in flight may be lost. The partner's tiles count again from the
  // cycle its session comes back up, and ours once fab_in_ready has been low and is high again.
  task automatic restart_begin();
    note("restart begins");
    restart_expected = 1'b1;
    restart_saw_ready_low = 1'b0;
    restart_partner_mark = partner.restarts;
    arrivals_reopened = 1'b0;
    engine.restart_begin();
    west_hold = 1'b1;
  endtask

  function automatic void reopen_arrivals();
    if (restart_expected && !arrivals_reopened && partner.restarts > restart_partner_mark && partner.is_up()) begin
      arrivals_reopened = 1'b1;
      note("partner session up again");
      if (!out_owner.idle()) fail("a tile on fab_out was cut short by the restart");
      engine.restart_end();
    end
  endfunction

  task automatic restart_end(realtime timeout_ns, string where);
    realtime start_ns;
    start_ns = $realtime;
    while (!(arrivals_reopened && restart_saw_ready_low && seen_in_ready && west_lacking.size() == 0)) begin
      wait_core(4);
      if ($realtime - start_ns > timeout_ns) begin
        fail($sformatf("%s: no recovery after %0.0f ns (partner state %0d, restarts %0d, fab_in_ready %b, ready low seen %b)",
                       where, timeout_ns, partner.state, partner.restarts - restart_partner_mark, seen_in_ready,
                       restart_saw_ready_low));
        break;
      end
    end
    note("restart ends");
    sector_base = sectors_in - int'(sectors_launched);
    restart_expected = 1'b0;
    west_hold = 1'b0;
  endtask

  task automatic check_idle_registers(string where);
    logic [15:0] data;
    ring_expect(REG_OUT_LIVE, 16'd0, {where, ": OUT_LIVE"});
    ring_expect(REG_ARR_LIVE, 16'd0, {where, ": ARR_LIVE"});
    ring_read(REG_LINK_STATUS, data);
    if (data[1:0] != 2'd3 || data[15:8] != 8'(partner.advertised_slots))
      fail($sformatf("%s: LINK_STATUS %04h, expected state UP and %0d sector credits", where, data,
                     partner.advertised_slots));
  endtask

  // ------------------------------------------------------------------ start-up

  task automatic release_resets();
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_core(24);
    @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b1;
    @(posedge link_clk);
    #(0.3);
    link_rst_n = 1'b1;
    @(posedge ring_clk);
    #(1.9);
    ring_rst_n = 1'b1;
  endtask

  task automatic start_up(string where);
    release_resets();
    wait_up(3000.0, where);
    engine.clear_counters();
  endtask

  // ------------------------------------------------------------------ workload

  task automatic measure_loop(int tiles, output realtime mean_ns);
    int delivered;
    partner.credit_cap = 1;
    loop_measure = 1'b1;
    loop_sum_ns = 0.0;
    loop_samples = 0;
    loop_last_ns = 0.0;
    delivered = engine.delivered_tiles;
    for (int i = 0; i < tiles; i++) send_in(make_tile(32'h0020_0000 + 32'(i) * 32'd240 + 32'd239, 1));
    wait_quiet(tiles * 200.0 + 2000.0, "loop measurement");
    loop_measure = 1'b0;
    partner.credit_cap = 0;
    mean_ns = loop_samples > 0 ? loop_sum_ns / loop_samples : 0.0;
  endtask

  // The loop of one sector credit alone on our single-sector tiles, from one sector on d2d_tx_ to the next. The
  // partner keeps back the credits of the first sectors until one is left to circulate.
  task automatic measure_out_loop(int tiles, output realtime mean_ns);
    partner.credit_withhold = partner.advertised_slots - 1;
    for (int i = 0; i < partner.advertised_slots - 1; i++) send_out(make_tile(32'h0000_2000 + 32'(i) * 32'd480, 1));
    for (int i = 0; i < 20000 && partner.credit_withhold > 0; i++) wait_core(1);
    if (partner.credit_withhold > 0) fail("outgoing loop measurement: the engine's sector credits were not taken");
    wait_core(200);
    out_loop_measure = 1'b1;
    out_loop_sum_ns = 0.0;
    out_loop_samples = 0;
    out_loop_last_ns = 0.0;
    for (int i = 0; i < tiles; i++) send_out(make_tile(32'h0000_3000 + 32'(i) * 32'd480, 1));
    for (int i = 0; i < 20000 && out_loop_samples < tiles - 1; i++) wait_core(1);
    out_loop_measure = 1'b0;
    partner.release_credits();
    wait_quiet(4000.0, "outgoing loop measurement");
    mean_ns = out_loop_samples > 0 ? out_loop_sum_ns / out_loop_samples : 0.0;
  endtask

  // Flight between the dies, in link cycles of the whole round trip: the half toward the partner and the half
  // back, each behind the adapter's own latency
  int flight_cycles = 0;

  function automatic void set_flight(int cycles);
    flight_cycles = cycles < 0 ? 0 : cycles;
    partner_delay = (flight_cycles + 1) / 2;
    return_flight = ADAPTER_LATENCY_CYCLES + flight_cycles / 2;
  endfunction

  // Status counts around a mix's window are read, never written, so that the checks after the drain still
  // count from reset
  task automatic mix_counts(output logic [15:0] counts[3]);
    ring_read(REG_BANK_CONFLICTS, counts[0]);
    ring_read(REG_TILE_CREDIT_WAITS, counts[1]);
    ring_read(REG_CORE_WINDOW, counts[2]);
  endtask

  // a mix's rates to one decimal, and the status counts of its window, read while the traffic still runs
  task automatic mix_figures(realtime loop_ns, int sectors_in_window, int sectors_out_window, longint window);
    logic [15:0] counts[3];
    mix_counts(counts);
    $display("MIX mix=%s stride=%s alone=%0d ahead=%0d filled=%0d seed=%0d loop_ns=%0.2f window=%0d outgoing=%0.1f arriving=%0.1f bank_conflicts=%0d tile_credit_waits=%0d core_window=%0d in_not_ready=%0d out_no_sector=%0d partner_tile_waits=%0d",
             mix, mix_stride_text, arriving_alone, headers_ahead, clear_filled, seed, loop_ns, window,
             real'(sectors_in_window) * 1000.0 / real'(window), real'(sectors_out_window) * 1000.0 / real'(window),
             counts[0] - mix_counts_open[0], counts[1] - mix_counts_open[1], counts[2] - mix_counts_open[2],
             in_stall_cycles, out_empty_cycles, partner.blocked_tile_credit);
  endtask

  task automatic test_workload();
    realtime loop_ns;
    realtime next_loop_ns;
    realtime out_loop_ns;
    int correction;
    int in_start;
    int out_start;
    longint cycle_start;
    longint window;
    int outgoing_rate;
    int arriving_rate;
    logic [15:0] tile_waits;
    logic [15:0] core_window;
    logic [15:0] sector_waits;
    logic [15:0] link_window;

    // The partner of the throughput runs, as the specification's section Measured loop cover defines it. Its
    // fabric takes our tiles in order, one sector per core cycle, and frees each slot as it takes the sector, and
    // it acknowledges a tile 4 link cycles after taking its last sector. Returns go in its next beat, and each
    // header waits for the last sector of the tile before it.
    partner.strict_headers = 1'b1;
    partner.cut_through = 1'b1;
    partner.credit_delay = 0;
    partner.ack_delay = 4;
    partner.fabric_cycles = core_period_ns / link_period_ns;

    // The flight, the same each way to within one link cycle, gives the largest arriving loop of one credit
    // alone that stays within 85 ns
    set_flight(2 * PARTNER_DELAY_CYCLES / 2);
    measure_loop(12, loop_ns);
    correction = int'($floor((loop_target_ns - loop_ns) / link_period_ns));
    set_flight(flight_cycles + correction);
    measure_loop(12, loop_ns);
    while (loop_ns > loop_target_ns && flight_cycles > 0) begin
      set_flight(flight_cycles - 1);
      measure_loop(8, loop_ns);
    end
    forever begin
      set_flight(flight_cycles + 1);
      measure_loop(8, next_loop_ns);
      if (loop_samples == 0 || next_loop_ns > loop_target_ns) break;
      loop_ns = next_loop_ns;
    end
    set_flight(flight_cycles - 1);
    $display("FIGURE loop_ns %0.2f", loop_ns);
    $display("FIGURE partner_delay_cycles %0d", flight_cycles);
    if (loop_ns > loop_target_ns || loop_ns < loop_target_ns - link_period_ns)
      fail($sformatf("loop of %0.2f ns, not within one link period below %0.1f ns", loop_ns, loop_target_ns));

    // the partner's wait before its fabric takes our tiles gives the largest outgoing loop within 85 ns
    partner.fabric_wait = 0;
    measure_out_loop(8, out_loop_ns);
    if (out_loop_ns > loop_target_ns)
      fail($sformatf("outgoing loop of %0.2f ns with no wait at the partner, over %0.1f ns", out_loop_ns,
                     loop_target_ns));
    partner.fabric_wait = int'($floor((loop_target_ns - out_loop_ns) / link_period_ns));
    measure_out_loop(6, out_loop_ns);
    while (out_loop_ns > loop_target_ns && partner.fabric_wait > 0) begin
      partner.fabric_wait--;
      measure_out_loop(6, out_loop_ns);
    end
    forever begin
      partner.fabric_wait++;
      measure_out_loop(6, next_loop_ns);
      if (out_loop_samples == 0 || next_loop_ns > loop_target_ns) break;
      out_loop_ns = next_loop_ns;
    end
    partner.fabric_wait--;
    $display("FIGURE out_loop_ns %0.2f", out_loop_ns);
    $display("FIGURE partner_fabric_wait_cycles %0d", partner.fabric_wait);
    if (out_loop_ns < loop_target_ns - link_period_ns)
      fail($sformatf("outgoing loop of %0.2f ns, more than one link period below %0.1f ns", out_loop_ns,
                     loop_target_ns));

    // Sustained traffic both ways, with local writes to tiles in flight. Each fabric sends a tile's command
    // with its first sector, and a clear tile's command with the next sector or alone, unless +headers_ahead
    // lets commands run up to four tiles ahead of their sectors or +fill_clear puts it on another tile's sector.
    pack_ahead = headers_ahead;
    partner.pack_ahead = headers_ahead;
    fill_clear = clear_filled;
    partner.fill_clear = clear_filled;
    workload_sizes = 1'b1;
    fill_outgoing = !arriving_alone;
    fill_arriving = 1'b1;
    random_snoop_percent = 1;
    if (mix == "") begin
      #(2000.0);
    end else begin
      wait_core(warmup_cycles);
      mix_counts(mix_counts_open);
    end
    in_start = sectors_in;
    out_start = sectors_out;
    cycle_start = core_cycles;
    partner.blocked_sector_credit = 0;
    partner.blocked_tile_credit = 0;
    rx_pool_empty_cycles = 0;
    tx_credit_empty_cycles = 0;
    in_idle_cycles = 0;
    in_stall_cycles = 0;
    in_empty_cycles = 0;
    out_idle_cycles = 0;
    out_stall_cycles = 0;
    out_empty_cycles = 0;
    if (mix == "") #(6000.0);
    else wait_core(window_cycles);
    window = core_cycles - cycle_start;
    note($sformatf("partner: %0d link cycles without a sector credit, %0d without a tile credit, %0d without an adapter credit",
                   partner.blocked_sector_credit, partner.blocked_tile_credit, rx_pool_empty_cycles));
    note($sformatf("engine: %0d link cycles without an adapter credit", tx_credit_empty_cycles));
    note($sformatf("fab_in: %0d cycles with no offer, %0d not ready, %0d with no sector; fab_out: %0d with no offer, %0d with no sector",
                   in_idle_cycles, in_stall_cycles, in_empty_cycles, out_idle_cycles, out_empty_cycles));
    outgoing_rate = int'(real'(sectors_in - in_start) * 1000.0 / real'(window) + 0.5);
    arriving_rate = int'(real'(sectors_out - out_start) * 1000.0 / real'(window) + 0.5);
    if (mix != "") mix_figures(loop_ns, sectors_in - in_start, sectors_out - out_start, window);
    fill_outgoing = 1'b0;
    fill_arriving = 1'b0;
    workload_sizes = 1'b0;
    random_snoop_percent = 0;
    if (mix == "") begin
      $display("FIGURE outgoing_sectors_per_kcycle %0d", outgoing_rate);
      $display("FIGURE arriving_sectors_per_kcycle %0d", arriving_rate);
      $display("FIGURE window_core_cycles %0d", window);
    end
    // Sign-off judges the two rates against the throughput goals from these FIGURE lines.
    wait_quiet(4000.0, "workload drain");
    check_idle_registers("workload");
    ring_expect(REG_OWNERSHIP_ERRORS, 16'd0, "OWNERSHIP_ERRORS");
    ring_expect(REG_STALE_DROPS, 16'd0, "STALE_DROPS");
    ring_expect_range(REG_RESENDS, engine.resend_count, "RESENDS");
    ring_expect_range(REG_SNOOP_HITS, engine.snoop_hits, "SNOOP_HITS");

    // Both wait counts since reset against the partner's ledger, read once the traffic has drained. The
    // reads come after the measured window, so its stimulus is that of release 1.0.
    ledger_note("workload");
    waits_from_ledger();
    // The partner's fabric runs at the core rate and holds the engine near its sector credit for long stretches,
    // which the ledger's bounds do not cover, so the two wait counts are printed and not checked.
    status.waits_set(STATUS_CORE, 0, 16'hffff);
    status.waits_set(STATUS_LINK, 0, 16'hffff);
    status.peaks_open(engine_tiles, engine_tiles);
    status_expect(REG_TILE_CREDIT_WAITS, "workload", tile_waits);
    status_expect(REG_CORE_WINDOW, "workload", core_window);
    status_expect(REG_SECTOR_CREDIT_WAITS, "workload", sector_waits);
    status_expect(REG_LINK_WINDOW, "workload", link_window);
    status_check(REG_OUT_LIVE_PEAK, "workload");
    status_check(REG_ARR_LIVE_PEAK, "workload");
    $display("FIGURE tile_credit_waits %0d", tile_waits);
    $display("FIGURE core_window_cycles %0d", core_window);
    $display("FIGURE sector_credit_waits %0d", sector_waits);
    $display("FIGURE link_window_cycles %0d", link_window);
  endtask

  // ------------------------------------------------------------------ latency

  task automatic wait_count(bit delivered, int count_before, string where);
    realtime start_ns;
    start_ns = $realtime;
    while ((delivered ? engine.delivered_tiles : engine.sent_tiles) == count_before) begin
      wait_core(1);
      if ($realtime - start_ns > 2000.0) begin
        fail($sformatf("%s: nothing after 2 us", where));
        return;
      end
    end
  endtask

  task automatic test_latency();
    int count_before;
    rxe_tile tile;
    measure_latency = 1'b1;
    for (int i = 0; i < 24; i++) begin
      count_before = engine.sent_tiles;
      send_out(make_tile(32'h0000_1000 + 32'(i) * 32'd480, 1));
      wait_count(1'b0, count_before, "latency: outgoing tile");
      wait_core(40 + int'(random.below(37)));
      count_before = engine.delivered_tiles;
      send_in(make_tile(32'h0010_1000 + 32'(i) * 32'd480 + 32'd239, 1));
      wait_count(1'b1, count_before, "latency: arriving tile");
      wait_core(40 + int'(random.below(37)));
    end
    measure_latency = 1'b0;
    $display("FIGURE latency_out_ns %0.3f", latency_out_max_ns);
    $display("FIGURE latency_in_ns %0.3f", latency_in_max_ns);
    if (latency_out_samples != 24 || latency_in_samples != 24)
      fail($sformatf("latency samples %0d out, %0d in, expected 24 each", latency_out_samples, latency_in_samples));
    // east to west as built: the beat register, the crossing's phase and seven core edges to fab_out
    if (latency_in_max_ns > link_period_ns + 8.0 * core_period_ns)
      fail($sformatf("arriving latency %0.3f ns, over one link and eight core cycles (%0.3f ns)", latency_in_max_ns,
                     link_period_ns + 8.0 * core_period_ns));
    wait_quiet(2000.0, "latency");

    // A header whose beat carries seven acknowledgements of our tiles, held back by the partner until all are
    // owed, is delivered within one core cycle of the latency of a header without them
    partner.hold_acks = 1'b1;
    for (int i = 0; i < 7; i++) send_out(make_tile(32'h0000_1000 + 32'(25 + i) * 32'd480, 1));
    for (int i = 0; i < 4000 && partner.acks_owed < 7; i++) wait_core(1);
    tile = make_tile(32'h0010_1000 + 32'd25 * 32'd480 + 32'd239, 1);
    watch_rx_tile = tile;
    partner.hold_acks = 1'b0;
    send_in(tile);
    wait_quiet(2000.0, "latency with acknowledgements in the header's beat");
    if (watch_rx_acks != 7)
      fail($sformatf("latency: the header's beat carried %0d acknowledgements, not 7", watch_rx_acks));
    else if (tile.started_ns == 0.0)
      fail("latency: the header with seven acknowledgements was not delivered");
    else begin
      $display("FIGURE latency_in_with_acks_ns %0.3f", tile.started_ns - tile.registered_ns);
      if (tile.started_ns - tile.registered_ns > latency_in_max_ns + core_period_ns)
        fail($sformatf("arriving latency %0.3f ns with seven acknowledgements in the header's beat, against %0.3f ns without",
                       tile.started_ns - tile.registered_ns, latency_in_max_ns));
    end
    watch_rx_tile = null;

    // Four-sector tiles with a gap of 16 cycles on fab_in after their second or third sector: the packer reads
    // each sector only once its write count has crossed, so the payload matches whatever the gap
    for (int after = 2; after <= 3; after++) begin
      tile = make_tile(32'h0000_1700 + 32'(after) * 32'd480, 4);
      send_out(tile);
      for (int i = 0; i < 2000 && !(west_lacking.size() > 0 && west_lacking[0] == tile && tile.received >= after - 1); i++)
        wait_core(1);
      west_gap = 16;
      wait_quiet(2000.0, "sectors with a gap");
    end
  endtask

  // ------------------------------------------------------------------ same tile

  task automatic wait_started(rxe_tile tile, string where);
    realtime start_ns;
    start_ns = $realtime;
    while (tile.started_ns == 0.0) begin
      wait_core(1);
      if ($realtime - start_ns > 3000.0) begin
        fail($sformatf("%s: %s never started on fab_out", where, fields_text(tile.fields)));
        return;
      end
    end
  endtask

  task automatic wait_accepted(rxe_tile tile, string where);
    realtime start_ns;
    start_ns = $realtime;
    while (tile.accepted_ns == 0.0) begin
      wait_core(1);
      if ($realtime - start_ns > 3000.0) begin
        fail($sformatf("%s: %s never taken on fab_in", where, fields_text(tile.fields)));
        return;
      end
    end
  endtask

  task automatic test_same_tile();
    logic [15:0] data;
    rxe_tile tile;
    rxe_tile arriving;
    rxe_tile first;
    rxe_tile behind;
    logic [31:0] address;
    int resends;

    // the same tile again 1, 2 and 3 cycles apart: consecutive versions (protocol model counterexample R1,
    // write-back bypass)
    for (int gap = 0; gap < 3; gap++) begin
      address = 32'h0000_2000 + 32'(gap) * 32'd256;
      for (int i = 0; i < 4; i++) begin
        tile = make_tile(address, 1);
        tile.gap = gap;
        send_out(tile);
      end
      for (int i = 0; i < 3; i++) send_out(make_tile(address, 2));
      for (int i = 0; i < 3; i++) send_out(make_tile(address, 0));
      wait_quiet(3000.0, $sformatf("same tile %0d cycles apart", gap + 1));
    end
    for (int i = 0; i < 12; i++) begin
      tile = make_tile(32'h0000_2f00, int'(random.below(5)));
      tile.gap = int'(random.below(4));
      send_out(tile);
    end
    wait_quiet(3000.0, "same tile, mixed");

    // the same tile again while arriving tiles keep its metadata bank busy, so lookups wait for the bank
    // (R1 with a bank conflict)
    address = 32'h0000_2e80;
    ring_write(REG_BANK_CONFLICTS, 16'h0000);
    for (int i = 0, found = 0; found < 40; i++) begin
      logic [31:0] other;
      other = 32'h0010_0000 + 32'(i) * 32'd240 + 32'd239;
      if (meta_index(other)[9:8] == meta_index(address)[9:8] && meta_index(other) != meta_index(address)) begin
        send_in(make_tile(other, 1));
        found++;
      end
    end
    wait_link(30);
    for (int i = 0; i < 9; i++) begin
      tile = make_tile(address, 1 + i % 2);
      tile.gap = i % 3;
      send_out(tile);
    end
    wait_quiet(3000.0, "same tile with bank conflicts");
    ring_read(REG_BANK_CONFLICTS, data);
    note($sformatf("BANK_CONFLICTS reads %0d after the same tile with arriving tiles on its bank", data));
    if (data == 16'd0) fail("same tile with bank conflicts: no lookup waited for its bank");

    // rule 2: our command waits for a live arriving copy and replays its lookup (R1, replay), and so does the
    // command behind it; a snoop on that second command while it waits marks it stale (S1)
    address = 32'h0000_3100;
    arriving = make_tile(address, 3);
    out_ready_budget = 1;
    send_in(arriving);
    wait_started(arriving, "rule 2");
    first = make_tile(address, 1);
    behind = make_tile(32'h0000_3140, 1);
    send_out(first);
    send_out(behind);
    wait_accepted(behind, "rule 2");
    wait_core(40);
    if (first.header_ns != 0.0) fail("rule 2: outgoing header sent while the arriving copy was live");
    snoop_queue.push_back(behind.fields.tile);
    wait_core(20);
    out_ready_budget = -1;
    wait_quiet(3000.0, "rule 2");
    if (first.header_ns != 0.0 && first.header_ns < arriving.done_ns)
      fail("rule 2: outgoing header launched before the arriving copy was delivered");
    if (first.version != arriving.version + 8'd1 || first.fresh)
      fail($sformatf("rule 2: outgoing version %0d after arriving version %0d", first.version, arriving.version));
    if (partner.ownership_errors != 0)
      fail("rule 2: the partner saw our copy before our acknowledgement of its copy");

    // a snoop in the same cycle as the command (S1)
    tile = make_tile(32'h0000_3200, 2);
    snoop_with_command = tile;
    send_out(tile);
    wait_quiet(3000.0, "snoop with the command");
    if (tile.stale != 2) fail("snoop with the command did not reach the model");

    // A local write marks T stale, and T goes again before the first copy is acknowledged; the partner then
    // updates T and returns it. The second copy answers the write, so no RESEND may follow and bring old
    // data over the partner's update (a fault the protocol models found).
    address = 32'h0000_3280;
    tile = make_tile(address, 1);
    send_out(tile);
    wait_accepted(tile, "stale copy sent again");
    snoop_queue.push_back(address);
    wait_core(4);
    first = make_tile(address, 2);
    send_out(first);
    wait_quiet(3000.0, "stale copy sent again");
    arriving = make_tile(address, 1);
    send_in(arriving);
    wait_quiet(3000.0, "stale copy sent again, returned");
    if (arriving.version != first.version + 8'd1 || arriving.started_ns == 0.0)
      fail($sformatf("stale copy sent again: the partner's update (version %0d) was not delivered", arriving.version));

    // a snoop one cycle before the command does not apply to it
    tile = make_tile(32'h0000_3240, 1);
    snoop_before_command = tile;
    send_out(tile);
    wait_quiet(3000.0, "snoop before the command");
    if (tile.stale != 0) fail("bench: the snoop before the command was taken as applying");

    // a snoop on an arriving tile during its delivery cancels the metadata write
    address = 32'h0000_3300;
    arriving = make_tile(address, 4);
    out_ready_budget = 2;
    send_in(arriving);
    wait_started(arriving, "snoop on arriving");
    wait_core(10);
    snoop_queue.push_back(address);
    wait_core(10);
    out_ready_budget = -1;
    wait_quiet(3000.0, "snoop on arriving");
    tile = make_tile(address, 1);
    send_out(tile);
    wait_quiet(3000.0, "after snoop on arriving");
    if (!(tile.fresh && tile.version == 8'd0)) fail("snoop on arriving: next outgoing copy not fresh");

    // A RESEND that queues behind a transfer the fabric holds on fab_out is not offered yet, so a command
    // for its tile drops it, and whatever transfer it already had goes out without a command
    address = 32'h0000_3380;
    out_ready_hold = 1'b1;
    arriving = make_tile(32'h0010_3390, 1);
    send_in(arriving);
    for (int i = 0; i < 3000 && !seen_out_valid; i++) wait_core(1);
    if (!seen_out_valid) fail("held transfer: the arriving tile never reached fab_out");
    tile = make_tile(address, 1);
    snoop_with_command = tile;
    send_out(tile);
    for (int i = 0; i < 3000 && !tile.retired; i++) wait_core(1);
    if (!tile.retired) fail("held transfer: the stale tile was never acknowledged");
    wait_core(30);
    resends = fab_out_resends;
    first = make_tile(address, 2);
    send_out(first);
    wait_accepted(first, "held transfer");
    if (!seen_out_valid || seen_out_cmd[31:0] != arriving.fields.tile) fail("held transfer: fab_out offer changed");
    wait_core(4);
    out_ready_hold = 1'b0;
    wait_quiet(3000.0, "RESEND behind a held transfer");
    if (fab_out_resends != resends) fail("held transfer: a RESEND went out after a command for its tile");

    // An arriving tile whose first transfer waits behind a held transfer keeps its command when our command for
    // the tile is taken, which drops RESENDs only. Its header has left, so whether it is delivered is free, but
    // none of its sectors may come without it.
    out_ready_hold = 1'b1;
    arriving = make_tile(32'h0010_33a0, 1);
    send_in(arriving);
    for (int i = 0; i < 3000 && !(seen_out_valid && seen_out_cmd[31:0] == arriving.fields.tile); i++) wait_core(1);
    behind = make_tile(32'h0010_33c0, 2);
    send_in(behind);
    wait_link(80);
    tile = make_tile(behind.fields.tile, 1);
    send_out(tile);
    wait_accepted(tile, "arriving tile behind a held transfer");
    wait_core(4);
    out_ready_hold = 1'b0;
    wait_quiet(3000.0, "arriving tile behind a held transfer");

    ring_expect_range(REG_RESENDS, engine.resend_count, "RESENDS");
    ring_expect_range(REG_SNOOP_HITS, engine.snoop_hits, "SNOOP_HITS");
    ring_expect(REG_OWNERSHIP_ERRORS, 16'd0, "OWNERSHIP_ERRORS");
    ring_expect(REG_STALE_DROPS, 16'd0, "STALE_DROPS");
  endtask

  // ------------------------------------------------------------------ ownership and versions

  function automatic rxe_tile forced_tile(logic [31:0] address, int sectors, int version, bit fresh);
    rxe_tile tile;
    tile = make_tile(address, sectors);
    tile.forced = 1'b1;
    tile.version = 8'(version);
    tile.fresh = fresh;
    return tile;
  endfunction

  // Bits p and p + 24 (p = 2 to 7) reach the same row bit and the same bank parities, so flipping both in
  // pairs gives 64 tiles that share one metadata index.
  function automatic logic [31:0] alias_tile(logic [31:0] tile, int number);
    logic [31:0] result;
    result = tile;
    for (int p = 0; p < 6; p++) if (number[p]) result = result ^ (32'h4 << p) ^ (32'h0400_0000 << p);
    if (meta_index(result) != meta_index(tile)) fail($sformatf("bench: %08h does not alias %08h", result, tile));
    return result;
  endfunction

  logic [63:0] watch_header = '0;
  bit watch_armed = 1'b0;

  always @(posedge link_clk) begin
    #(0.2);
    if (watch_armed && d2d_rx_valid) begin
      watch_header = d2d_rx_header;
      watch_armed = 1'b0;
    end
  end

  task automatic test_ownership();
    rxe_tile ours;
    rxe_tile theirs;
    rxe_tile tile;
    logic [31:0] address;
    logic [31:0] neighbours[2];
    rxe_tile stream[$];
    rxe_tile aliases[$];
    int count_before;

    // both sides send one tile at once: each drops the other's copy (R7)
    address = 32'h0000_4000;
    ours = make_tile(address, 1);
    send_out(ours);
    wait_accepted(ours, "ownership");
    theirs = make_tile(address, 1);
    send_in(theirs);
    wait_quiet(3000.0, "ownership");
    // the partner drops our copy too, unless our acknowledgement of its copy overtook our header
    if (partner.ownership_errors > 1) fail($sformatf("partner counted %0d ownership errors", partner.ownership_errors));
    note($sformatf("both sides sent one tile at once: the partner counted %0d ownership errors",
                   partner.ownership_errors));
    ring_expect(REG_OWNERSHIP_ERRORS, 16'd1, "OWNERSHIP_ERRORS");

    // stale versions are drained
    address = 32'h0010_4100;
    send_in(forced_tile(address, 2, 5, 1'b0));
    wait_quiet(3000.0, "stale: first copy");
    send_in(forced_tile(address, 1, 5, 1'b0));
    send_in(forced_tile(address, 3, 4, 1'b0));
    send_in(forced_tile(address, 0, 133, 1'b0));
    wait_quiet(3000.0, "stale copies");
    send_in(forced_tile(address, 1, 6, 1'b0));
    wait_quiet(3000.0, "stale: newer copy");
    ring_expect(REG_STALE_DROPS, 16'd3, "STALE_DROPS");

    // two arriving copies: the second is checked against the first, not the cache (S5)
    address = 32'h0010_4200;
    send_in(forced_tile(address, 1, 5, 1'b0));
    wait_quiet(3000.0, "two copies: cached");
    out_ready_hold = 1'b1;
    send_in(forced_tile(address, 2, 0, 1'b1));
    send_in(forced_tile(address, 2, 1, 1'b0));
    wait_link(200);
    out_ready_hold = 1'b0;
    wait_quiet(3000.0, "two copies");
    tile = make_tile(address, 1);
    send_out(tile);
    wait_quiet(3000.0, "two copies: next outgoing");
    if (tile.version != 8'd2 || tile.fresh) fail($sformatf("two copies: next outgoing version %0d", tile.version));

    // a returned tile whose acknowledgement rides in the same beat, after a stall that collects six (S2)
    address = 32'h0000_4300;
    partner.tx_stall = 1'b1;
    count_before = partner.tiles_received;
    for (int i = 0; i < 5; i++) send_out(make_tile(32'h0000_4400 + 32'(i) * 32'd1920, 1));
    send_out(make_tile(address, 1));
    for (int i = 0; i < 4000 && partner.acks_owed < 6; i++) wait_link(1);
    theirs = make_tile(address, 1);
    send_in(theirs);
    watch_armed = 1'b1;
    partner.tx_stall = 1'b0;
    wait_quiet(3000.0, "acknowledgement in the same beat");
    if (watch_header[H_KIND_LSB +: 2] != KIND_TILE || watch_header[31:0] != address ||
        watch_header[H_ACKS_LSB +: 3] != 3'd6)
      fail($sformatf("bench: the returned tile's beat was %016h", watch_header));
    if (theirs.started_ns == 0.0) fail("returned tile with its acknowledgement in the same beat was not delivered");
    ring_expect(REG_OWNERSHIP_ERRORS, 16'd1, "OWNERSHIP_ERRORS");

    // The same with the six acknowledged copies across the end of the outgoing table, which takes its entries
    // in order from the last clear: our returned copy is the first, third or fifth entry after the wrap
    for (int target = 75; target <= 79; target += 2) begin
      count_before = (target - session_tiles_sent % engine_tiles + engine_tiles) % engine_tiles;
      for (int i = 0; i < count_before; i++) send_out(make_tile(32'h0000_4600 + 32'(i) * 32'd1920, 1));
      wait_quiet(3000.0, "acknowledgements across the table's end: fillers");
      address = 32'h0000_4340 + 32'(target);
      partner.tx_stall = 1'b1;
      for (int i = 0; i < 5; i++) send_out(make_tile(32'h0000_4800 + 32'(i) * 32'd1920, 1));
      send_out(make_tile(address, 1));
      for (int i = 0; i < 4000 && partner.acks_owed < 6; i++) wait_link(1);
      theirs = make_tile(address, 1);
      send_in(theirs);
      watch_armed = 1'b1;
      partner.tx_stall = 1'b0;
      wait_quiet(3000.0, "acknowledgements across the table's end");
      if (watch_header[H_KIND_LSB +: 2] != KIND_TILE || watch_header[31:0] != address ||
          watch_header[H_ACKS_LSB +: 3] != 3'd6)
        fail($sformatf("bench: the returned tile's beat was %016h", watch_header));
      if (theirs.started_ns == 0.0)
        fail($sformatf("returned tile acknowledged in its own beat across the table's end (from entry %0d) was not delivered",
                       target));
    end
    ring_expect(REG_OWNERSHIP_ERRORS, 16'd1, "OWNERSHIP_ERRORS after the table's end");

    // after six acknowledgements in one header nothing is left live, and a late snoop sends nothing
    ring_expect(REG_OUT_LIVE, 16'd0, "OUT_LIVE");
    snoop_queue.push_back(32'h0000_4400);
    tile = make_tile(32'h0000_4500, 1);
    snoop_with_command = tile;
    send_out(tile);
    wait_quiet(3000.0, "snoop after six acknowledgements");

    // counters over the ring, and clear on write
    ring_expect_range(REG_RESENDS, engine.resend_count, "RESENDS");
    ring_expect_range(REG_SNOOP_HITS, engine.snoop_hits, "SNOOP_HITS");
    ring_write(REG_OWNERSHIP_ERRORS, 16'h1234);
    ring_write(REG_STALE_DROPS, 16'h0001);
    ring_write(REG_RESENDS, 16'hffff);
    ring_write(REG_SNOOP_HITS, 16'h0000);
    ring_expect(REG_OWNERSHIP_ERRORS, 16'd0, "OWNERSHIP_ERRORS after clear");
    ring_expect(REG_STALE_DROPS, 16'd0, "STALE_DROPS after clear");
    ring_expect(REG_RESENDS, 16'd0, "RESENDS after clear");
    ring_expect(REG_SNOOP_HITS, 16'd0, "SNOOP_HITS after clear");

    // An arriving tile that aliases write-backs still in the write buffer reads a miss and is delivered,
    // whatever its version (D2). Outgoing tiles on its index and two others of its bank, one a cycle,
    // keep the bank read in every cycle, so the write-backs stay in the buffer.
    address = 32'h0030_0000;
    for (int i = 1, found = 0; found < 2; i++) begin
      logic [31:0] other;
      other = address + 32'(i) * 32'd240;
      if (meta_index(other)[9:8] == meta_index(address)[9:8] && meta_index(other) != meta_index(address) &&
          (found == 0 || meta_index(other) != meta_index(neighbours[0]))) begin
        neighbours[found] = other;
        found++;
      end
    end
    for (int i = 0; i < 16; i++) begin
      stream.push_back(make_tile(alias_tile(address, i), 1));
      stream.push_back(make_tile(alias_tile(neighbours[0], i), 1));
      stream.push_back(make_tile(alias_tile(neighbours[1], i), 1));
    end
    foreach (stream[i]) send_out(stream[i]);
    wait_accepted(stream[6], "alias in the write buffer");
    for (int i = 0; i < 4; i++) begin
      tile = forced_tile(alias_tile(address, 32 + i), 1, 0, 1'b0);
      aliases.push_back(tile);
      send_in(tile);
    end
    wait_quiet(3000.0, "alias in the write buffer");
    foreach (aliases[i])
      if (aliases[i].started_ns == 0.0)
        fail($sformatf("alias in the write buffer: %s, version 0, was not delivered", fields_text(aliases[i].fields)));
    ring_expect(REG_STALE_DROPS, 16'd0, "STALE_DROPS after the alias");

    // A full command queue: OUT_TILE_LIMIT 1 and the partner's acknowledgements held keep 14 commands waiting,
    // so the queue fills to its last entry. Once all are acknowledged, the partner sends each tile back, and each
    // is delivered, since no copy of ours is left in the queue or in flight.
    ring_write(REG_OUT_TILE_LIMIT, 16'd1);
    out_tile_limit = 1;
    partner.hold_acks = 1'b1;
    stream.delete();
    for (int i = 0; i < 14; i++) begin
      stream.push_back(make_tile(32'h0000_4600 + 32'(i) * 32'd1920, 0));
      send_out(stream[i]);
    end
    for (int i = 0; i < 2000 && !(west_lacking.size() == 0 && fabric_queue.size() == 0 && !seen_in_ready); i++) wait_core(1);
    wait_core(40);
    out_tile_limit = engine_tiles;
    ring_write(REG_OUT_TILE_LIMIT, 16'(engine_tiles));
    partner.hold_acks = 1'b0;
    wait_quiet(6000.0, "full command queue");
    aliases.delete();
    foreach (stream[i]) begin
      aliases.push_back(make_tile(stream[i].fields.tile, 1));
      send_in(aliases[i]);
    end
    wait_quiet(6000.0, "tiles sent back after a full command queue");
    foreach (aliases[i])
      if (aliases[i].started_ns == 0.0)
        fail($sformatf("tile sent back after a full command queue: %s was not delivered", fields_text(aliases[i].fields)));
    ring_expect(REG_OWNERSHIP_ERRORS, 16'd0, "OWNERSHIP_ERRORS after the full command queue");
  endtask

  // Tiles stepped by a boundary column from base, each checked to have a metadata index of its own, apart from
  // that of the tile the case sends both ways
  function automatic logic [31:0] column_tile(logic [31:0] base, int number, logic [31:0] shared_tile);
    logic [31:0] tile;
    tile = base + 32'(number) * 32'd1920;
    for (int i = 0; i < number; i++)
      if (meta_index(base + 32'(i) * 32'd1920) == meta_index(tile))
        fail($sformatf("bench: %08h shares a metadata index with %08h", tile, base + 32'(i) * 32'd1920));
    if (meta_index(tile) == meta_index(shared_tile))
      fail($sformatf("bench: %08h shares a metadata index with %08h", tile, shared_tile));
    return tile;
  endfunction

  task automatic wait_partner_owes(int acks, string where);
    for (int i = 0; i < 4000 && partner.acks_owed < acks; i++) wait_link(1);
    if (partner.acks_owed < acks) fail($sformatf("%s: the partner owes %0d acknowledgements, expected %0d", where,
                                                 partner.acks_owed, acks));
  endtask

  task automatic wait_partner_sent(string where);
    for (int i = 0; i < 4000 && !partner.tx_idle(); i++) wait_link(1);
    if (!partner.tx_idle()) fail($sformatf("%s: the partner never sent its tiles", where));
  endtask

  // The partner sends tiles that the fabric takes while our adapter grants nothing, so that the engine owes
  // more acknowledgements than one beat carries, the last for the partner's copy of a tile. Our fabric then
  // writes that tile and sends it. When the adapter grants again, the header must not leave ahead of any of
  // those acknowledgements, or the partner finds its copy unacknowledged and drops our update.
  task automatic test_acks_ahead();
    logic [31:0] address;
    rxe_tile tile;
    rxe_tile ours;
    int owed;
    int acks_before;
    int errors_before;
    int count;

    // the engine spends the adapter credits it holds on the acknowledgements of the first tiles
    address = 32'h0010_6200;
    tx_grant_hold = 1'b1;
    count = 0;
    for (int i = 0; i < 40 && tx_held_credits > 0; i++) begin
      tile = make_tile(column_tile(32'h0010_6000, count, address), 1);
      send_in(tile);
      count++;
      for (int k = 0; k < 4000 && !tile.done; k++) wait_core(1);
      wait_link(20);
    end
    if (tx_held_credits > 0) fail($sformatf("bench: the engine still holds %0d adapter credits", tx_held_credits));

    // ten more, the last the tile we send back, all owed
    for (int i = 0; i < 9; i++) begin
      send_in(make_tile(column_tile(32'h0010_6000, count, address), 1));
      count++;
    end
    tile = make_tile(address, 1);
    send_in(tile);
    wait_partner_sent("acknowledgements ahead");
    for (int i = 0; i < 4000 && !(tile.done && to_partner.beats.size() == 0); i++) wait_core(1);
    wait_core(40);
    owed = partner.tx_unacked.size();
    note($sformatf("acknowledgements ahead: the engine owes %0d, one beat carries 7", owed));
    if (owed < 10) fail($sformatf("bench: the engine owes %0d acknowledgements, expected at least 10", owed));

    // our update of the tile waits at the head of the outgoing header queue
    ours = make_tile(address, 1);
    send_out(ours);
    wait_accepted(ours, "acknowledgements ahead");
    wait_core(40);
    errors_before = partner.ownership_errors;
    acks_before = session_acks_sent;
    watch_tx_tile = address;
    watch_tx_armed = 1'b1;
    tx_grant_hold = 1'b0;
    wait_quiet(3000.0, "acknowledgements ahead");
    if (watch_tx_armed) fail("acknowledgements ahead: our header never left");
    else if (watch_tx_acks - acks_before < owed)
      fail($sformatf("acknowledgements ahead: our header left with %0d of the %0d acknowledgements owed before its command",
                     watch_tx_acks - acks_before, owed));
    if (partner.ownership_errors != errors_before)
      fail("acknowledgements ahead: the partner dropped our update as an ownership error");
    if (ours.version != tile.version + 8'd1 || ours.fresh)
      fail($sformatf("acknowledgements ahead: our version %0d after the partner's %0d", ours.version, tile.version));
  endtask

  // Our ten tiles reach a partner whose transmit side is stalled, so it owes ten acknowledgements. It then
  // updates the last of them and lets the header overtake: the header beat carries 7 and the other 3, among
  // them the one for our copy, follow in the next beat. Tiles ahead of it wait behind a stalled fab_out, so
  // every acknowledgement has crossed before the header is searched. Counting its own beat and the earlier
  // ones, our copy is unacknowledged, so the update is an ownership error.
  task automatic test_acks_split();
    logic [31:0] address;
    logic [15:0] errors_before;
    rxe_tile theirs;
    int ahead;

    address = 32'h0000_6600;
    ahead = engine_tiles >= 16 ? 14 : engine_tiles - 2;
    ring_read(REG_OWNERSHIP_ERRORS, errors_before);
    out_ready_hold = 1'b1;
    for (int i = 0; i < ahead; i++) send_in(make_tile(column_tile(32'h0010_6a00, i, address), 1));
    wait_partner_sent("split acknowledgements: tiles ahead");
    partner.tx_stall = 1'b1;
    for (int i = 0; i < 9; i++) send_out(make_tile(column_tile(32'h0000_6800, i, address), 1));
    send_out(make_tile(address, 1));
    wait_partner_owes(10, "split acknowledgements");
    theirs = make_tile(address, 1);
    send_in(theirs);
    partner.header_before_acks = 1'b1;
    watch_armed = 1'b1;
    partner.tx_stall = 1'b0;
    wait_partner_sent("split acknowledgements");
    for (int i = 0; i < 4000 && partner.acks_owed > 0; i++) wait_link(1);
    partner.header_before_acks = 1'b0;
    if (watch_header[H_KIND_LSB +: 2] != KIND_TILE || watch_header[31:0] != address ||
        watch_header[H_ACKS_LSB +: 3] != 3'd7 || partner.acks_owed != 0)
      fail($sformatf("bench: the partner's update went in %016h, owing %0d more", watch_header, partner.acks_owed));
    wait_link(100);
    out_ready_hold = 1'b0;
    wait_quiet(4000.0, "split acknowledgements");
    if (theirs.started_ns != 0.0) fail("split acknowledgements: the update reached fab_out");
    ring_expect(REG_OWNERSHIP_ERRORS, errors_before + 16'd1, "OWNERSHIP_ERRORS after split acknowledgements");
  endtask

  // fab_out holds about 20 arriving tiles back (fewer where the engine has fewer tiles in flight) when the
  // partner sends its copy of a tile whose copy from us it has not acknowledged, and acknowledges ours in the
  // next beat. Later acknowledgements must not retire our copy before that header is searched, so the tile is
  // an ownership error however long it waits.
  task automatic test_acks_backlog();
    logic [31:0] address;
    logic [15:0] errors_before;
    rxe_tile ours;
    rxe_tile theirs;
    int ahead;

    address = 32'h0000_6e00;
    ahead = engine_tiles >= 24 ? 20 : engine_tiles - 2;
    ring_read(REG_OWNERSHIP_ERRORS, errors_before);
    out_ready_hold = 1'b1;
    for (int i = 0; i < ahead; i++) send_in(make_tile(column_tile(32'h0010_7000, i, address), 1));
    wait_partner_sent("acknowledgement behind a backlog: tiles ahead");
    partner.hold_acks = 1'b1;
    ours = make_tile(address, 1);
    send_out(ours);
    wait_partner_owes(1, "acknowledgement behind a backlog");
    theirs = make_tile(address, 1);
    send_in(theirs);
    for (int i = 0; i < 4000 && theirs.header_ns == 0.0; i++) wait_link(1);
    if (theirs.header_ns == 0.0) fail("bench: the partner never sent its copy");
    partner.hold_acks = 1'b0;
    for (int i = 0; i < 4000 && partner.acks_owed > 0; i++) wait_link(1);
    wait_link(100);
    out_ready_hold = 1'b0;
    wait_quiet(4000.0, "acknowledgement behind a backlog");
    if (theirs.started_ns != 0.0) fail("acknowledgement behind a backlog: the tile reached fab_out");
    ring_expect(REG_OWNERSHIP_ERRORS, errors_before + 16'd1, "OWNERSHIP_ERRORS after an acknowledgement behind a backlog");
  endtask

  // ------------------------------------------------------------------ resets

  bit probe_core_first_cycle = 1'b0;
  logic [31:0] probe_snoop_tile = 32'h0000_5555;

  always @(posedge core_clk) begin
    #(0.15);
    if (probe_core_first_cycle && core_rst_n && core_since_release == 2) begin
      probe_core_first_cycle = 1'b0;
      fab_in_valid <= 1'b1;
      fab_in_cmd <= make_command(1'b1, 1'b1, OP_TILE, make_fields(32'h0000_5555, 1, 0, 0));
      fab_snoop_valid <= 1'b1;
      fab_snoop_tile <= probe_snoop_tile;
      if (verbose) note($sformatf("first cycle after the core reset: command and snoop for %08h", probe_snoop_tile));
      @(posedge core_clk);
      #(0.05);
      if (fab_in_ready !== 1'b0) fail("fab_in_ready high in the first cycle after the core reset");
    end
  end

  // A beat registered on the second link edge after link_rst_n rises is still in reset and gets no credit;
  // the next one, in the first cycle, is taken (rx_first_beat).
  always @(posedge link_clk) begin
    #(0.15);
    if (rx_first_beat && link_rst_n && link_since_release == 1) begin
      d2d_rx_valid <= 1'b1;
      d2d_rx_header <= make_header(KIND_TILE, 1'b1, 1'b0, 7, 7, 1'b1, 8'd0, make_fields(32'h0010_7779, 1, 0, 0));
      d2d_rx_payload <= random.sector();
    end
  end

  // The same for the ring: a frame for another node registered in reset or on the second ring edge after
  // ring_rst_n rises is not taken, so it is not forwarded. ring_cycle fails on cfg_out_valid in reset, and
  // ring_access would read a late one as a stray response.
  always @(posedge ring_clk) begin
    #(0.7);
    if (test_name == "resets" && ring_cycles > 40 &&
        ((ring_rst_n && ring_since_release == 1) || (!ring_rst_n && ring_since_assert >= 1 && ring_since_assert < 4))) begin
      cfg_in_valid <= 1'b1;
      cfg_in_data <= ring_header(RING_READ, 1'b0, 11, 8'h21);
    end
  end

  // Words for another node stream in up to the ring reset, so that one is on its way out when the reset port
  // falls; cfg_out_valid must still be low from the first ring edge after it.
  bit ring_stream = 1'b0;

  always @(posedge ring_clk) begin
    #(0.7);
    if (ring_stream && ring_rst_n) begin
      cfg_in_valid <= 1'b1;
      cfg_in_data <= ring_header(RING_WRITE, 1'b0, 13, 8'(ring_cycles));
    end
  end

  always @(negedge ring_rst_n) ring_stream = 1'b0;

  // After a core reset alone, core_ready rises with the core edge CORE_READY_EDGE after core_rst_n, at the
  // end of the sweep. The session has spent its 256 cycles in QUIET by then, so it enters LISTEN and sends
  // SYNC(0) from the link edge LISTEN_SYNC_EDGE after that core edge.
  localparam int CORE_READY_EDGE = 262;
  localparam int LISTEN_SYNC_EDGE = 5;

  always @(posedge core_rst_n) begin
    realtime ready_ns;
    int sync_edge;
    if (check_sweep) begin
      repeat (CORE_READY_EDGE) @(posedge core_clk);
      ready_ns = $realtime;
      sync_edge = -1;
      for (int link_edge = 1; link_edge <= 12 && sync_edge < 0; link_edge++) begin
        @(posedge link_clk);
        #(0.12);
        if (d2d_tx_valid === 1'b1 && d2d_tx_header[H_KIND_LSB +: 2] == KIND_SYNC && !d2d_tx_header[H_HEARD] &&
            link_edge > 2)
          sync_edge = link_edge;
      end
      note($sformatf("core reset: SYNC(0) of LISTEN on link edge %0d after core edge %0d (%0.3f ns)", sync_edge,
                     CORE_READY_EDGE, ready_ns));
      if (sync_edge != LISTEN_SYNC_EDGE)
        fail($sformatf("core reset: the session sent the SYNC(0) of LISTEN on link edge %0d after core edge %0d, expected %0d",
                       sync_edge, CORE_READY_EDGE, LISTEN_SYNC_EDGE));
    end
  end

  function automatic bit mid_tile(int owed);
    if (west_lacking.size() == 0 || !seen_in_ready) return 1'b0;
    return west_lacking[0].sectors() - west_lacking[0].received >= owed;
  endfunction

  task automatic traffic(realtime duration_ns);
    fill_outgoing = 1'b1;
    fill_arriving = 1'b1;
    #(duration_ns);
    fill_outgoing = 1'b0;
    fill_arriving = 1'b0;
  endtask

  task automatic test_resets();
    logic [15:0] data;
    bit error;
    rxe_tile half;

    // ring reset alone, with a frame in the first cycle after it; traffic goes on
    ring_write(REG_OUT_TILE_LIMIT, 16'd40);
    out_tile_limit = 40;
    fill_outgoing = 1'b1;
    fill_arriving = 1'b1;
    ring_stream = 1'b1;
    #(600.0);
    @(posedge ring_clk);
    #(1.3);
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #(1.7);
    ring_rst_n = 1'b1;
    ring_access(1'b0, REG_ID, 16'h0000, data, error);
    if (error || data != ID_VALUE) fail($sformatf("first frame after the ring reset: ID %04h error %0d", data, error));
    ring_expect(REG_OUT_TILE_LIMIT, 16'd40, "OUT_TILE_LIMIT after a ring reset");
    #(600.0);
    fill_outgoing = 1'b0;
    fill_arriving = 1'b0;
    wait_quiet(4000.0, "ring reset");
    ring_write(REG_OUT_TILE_LIMIT, 16'(engine_tiles));
    out_tile_limit = engine_tiles;

    // core reset alone in mid-traffic, with arriving tiles held on fab_out. The tables are empty after it, so
    // a snoop in the first cycle after the reset of a tile that was live before it marks nothing.
    fill_outgoing = 1'b1;
    fill_arriving = 1'b1;
    #(700.0);
    out_ready_hold = 1'b1;
    wait_core(40);
    if (out_owner.lacking.size() > 0) probe_snoop_tile = out_owner.lacking[0].fields.tile;
    else if (seen_out_valid && seen_out_cmd[C_COMMAND_VALID]) probe_snoop_tile = seen_out_cmd[31:0];
    restart_begin();
    @(posedge core_clk);
    #(0.25);
    core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    #(0.3);
    check_sweep = 1'b1;
    probe_core_first_cycle = 1'b1;
    core_rst_n = 1'b1;
    wait_core(20);
    ring_expect(REG_SNOOP_HITS, 16'd0, "SNOOP_HITS after a core reset and a snoop of a tile live before it");
    out_ready_hold = 1'b0;
    restart_end(6000.0, "core reset");
    check_sweep = 1'b0;
    #(1000.0);
    fill_outgoing = 1'b0;
    fill_arriving = 1'b0;
    wait_quiet(4000.0, "core reset");
    ring_expect(REG_OUT_TILE_LIMIT, 16'(engine_tiles), "OUT_TILE_LIMIT after a core reset");
    check_idle_registers("core reset");

    // link reset alone in mid-traffic; the adapter grants a single credit in the first cycle after it
    fill_outgoing = 1'b1;
    fill_arriving = 1'b1;
    #(700.0);
    restart_begin();
    @(posedge link_clk);
    #(0.2);
    link_rst_n = 1'b0;
    repeat (30) @(posedge link_clk);
    #(0.25);
    tx_depth = 1;
    rx_first_beat = 1'b1;
    link_rst_n = 1'b1;
    wait_link(600);
    tx_depth = 16;
    restart_end(6000.0, "link reset");
    #(1000.0);
    fill_outgoing = 1'b0;
    fill_arriving = 1'b0;
    wait_quiet(4000.0, "link reset");
    check_idle_registers("link reset");

    // a link reset in mid-tile, with three sectors of the tile still to come and the outgoing buffer nearly
    // full: the engine must take them in full before it holds fab_in_ready low
    tx_grant_percent = 20;
    fill_outgoing = 1'b1;
    fill_arriving = 1'b1;
    #(300.0);
    for (int i = 0; i < 4000 && !mid_tile(3); i++) wait_core(1);
    if (!mid_tile(3)) note("no tile in mid-transfer found; link reset taken anyway");
    restart_begin();
    #(0.05);
    link_rst_n = 1'b0;
    tx_grant_percent = 100;
    repeat (20) @(posedge link_clk);
    #(0.25);
    link_rst_n = 1'b1;
    restart_end(6000.0, "link reset in mid-tile");
    #(500.0);
    fill_outgoing = 1'b0;
    fill_arriving = 1'b0;
    wait_quiet(4000.0, "link reset in mid-tile");
    check_idle_registers("link reset in mid-tile");

    // a tile half received when the link resets: it never comes out, and nothing stays live
    half = make_tile(32'h0010_6000, 2);
    partner.stop_after_beats = 1;
    send_in(half);
    wait_link(60);
    restart_begin();
    link_rst_n = 1'b0;
    repeat (20) @(posedge link_clk);
    #(0.25);
    link_rst_n = 1'b1;
    partner.stop_after_beats = -1;
    partner.tx_stall = 1'b0;
    restart_end(6000.0, "half tile");
    if (half.started_ns != 0.0) fail("a tile half received before the link reset went out on fab_out");
    check_idle_registers("half tile");
    traffic(800.0);
    wait_quiet(4000.0, "after the half tile");
  endtask

  // ------------------------------------------------------------------ restart cases of the resets run

  // The adapter grants nothing, so the outgoing path fills and fab_in_ready falls inside a tile of four
  // sectors. Fifty cycles on, the fabric offers only that tile's owed sectors, and a restart begins. The west
  // edge must take them, drop them and let the restart go on.
  task automatic restart_mid_tile(bit link_reset, string where);
    int low_cycles;
    int owed;
    tx_grant_hold = 1'b1;
    for (int i = 0; i < 80; i++) send_out(make_tile(boundary_tile(1'b0), 4));
    low_cycles = 0;
    for (int i = 0; i < 4000 && low_cycles < 50; i++) begin
      wait_core(1);
      low_cycles = seen_in_ready ? 0 : low_cycles + 1;
    end
    owed = west_lacking.size() > 0 ? west_lacking[0].sectors() - west_lacking[0].received : 0;
    note($sformatf("%s: fab_in_ready low for %0d cycles with %0d sectors owed", where, low_cycles, owed));
    if (low_cycles < 50 || owed == 0) fail($sformatf("%s: set-up, fab_in_ready did not stay low inside a tile", where));

    restart_begin();
    wait_core(1);
    fabric_queue.delete();
    if (link_reset) begin
      @(posedge link_clk);
      #(0.2);
      link_rst_n = 1'b0;
      repeat (5) @(posedge link_clk);
      #(0.25);
      link_rst_n = 1'b1;
    end else begin
      ring_write(REG_LINK_CTRL, 16'd0);
      ring_write(REG_LINK_CTRL, 16'd1);
    end
    tx_grant_hold = 1'b0;
    restart_end(6000.0, where);
    if (west_lacking.size() != 0) fail($sformatf("%s: the owed sectors were not taken", where));
    wait_quiet(4000.0, where);
    check_idle_registers(where);
  endtask

  task automatic test_restart_mid_tile();
    restart_mid_tile(1'b1, "link reset with fab_in held in mid-tile");
    restart_mid_tile(1'b0, "link disabled with fab_in held in mid-tile");
    traffic(300.0);
    wait_quiet(4000.0, "after the restarts in mid-tile");
  endtask

  // arriving tiles of one to three sectors, delivered, so that the arriving counts stand away from zero
  task automatic arriving_counts_away(string where);
    for (int i = 0; i < 21; i++) send_in(make_tile(boundary_tile(1'b1), 1 + int'(random.below(3))));
    wait_quiet(4000.0, where);
  endtask

  task automatic link_reset_pulse(int cycles);
    @(posedge link_clk);
    #(0.2);
    link_rst_n = 1'b0;
    repeat (cycles) @(posedge link_clk);
    #(0.25);
    link_rst_n = 1'b1;
  endtask

  // five arriving tiles of one sector once the sessions are up: each is delivered with its data, nothing else
  // is offered on fab_out, and every credit comes home
  task automatic five_arriving(string where);
    int delivered;
    delivered = engine.delivered_tiles;
    for (int i = 0; i < 5; i++) send_in(make_tile(boundary_tile(1'b1), 1));
    wait_quiet(4000.0, where);
    if (engine.delivered_tiles - delivered != 5)
      fail($sformatf("%s: %0d of five arriving tiles delivered", where, engine.delivered_tiles - delivered));
    check_idle_registers(where);
  endtask

  // A link reset while the core side restarts or waits in READY. The link side's arriving counts start again
  // from zero, so the core must drain again before the sessions come up.
  task automatic test_link_reset_in_restart();
    arriving_counts_away("before a core reset");
    restart_begin();
    @(posedge core_clk);
    #(0.25);
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b1;
    wait_core(280);
    link_reset_pulse(4);
    restart_end(6000.0, "link reset at the end of the sweep");
    five_arriving("link reset at the end of the sweep");

    arriving_counts_away("before the link is disabled");
    restart_begin();
    ring_write(REG_LINK_CTRL, 16'd0);
    wait_core(5000);
    link_reset_pulse(4);
    restart_end(6000.0, "link reset in READY");
    five_arriving("link reset in READY");

    // A link reset inside the sweep, with the partner waiting in HEARD and sending SYNC(1) as often as it
    // can, so that the session rises as soon as it may. A tile held on fab_out keeps the core in STOP while
    // the partner restarts. The drain after the reset moves the arriving buffer's read count back by about
    // 250, and its crossing steps once per core cycle, longer than the 256 link cycles of QUIET.
    restart_begin();
    out_ready_hold = 1'b1;
    send_in(make_tile(boundary_tile(1'b1), 1));
    for (int i = 0; i < 2000 && !seen_out_valid; i++) wait_core(1);
    ring_write(REG_LINK_CTRL, 16'd0);
    for (int i = 0; i < 4000 && partner.state != SESSION_HEARD; i++) wait_link(1);
    if (!seen_out_valid || partner.state != SESSION_HEARD)
      fail("link reset inside the sweep: set-up, no tile held on fab_out or partner not in HEARD");
    ring_write(REG_LINK_CTRL, 16'd1);
    partner_sync_eager = 1'b1;
    out_ready_hold = 1'b0;
    wait_core(100);
    link_reset_pulse(2);
    restart_end(6000.0, "link reset inside the sweep");
    partner_sync_eager = 1'b0;
    five_arriving("link reset inside the sweep");
  endtask

  // ------------------------------------------------------------------ session

  task automatic wait_session_state(logic [1:0] state, realtime timeout_ns, string where);
    logic [15:0] data;
    realtime start_ns;
    start_ns = $realtime;
    forever begin
      ring_read(REG_LINK_STATUS, data);
      if (data[1:0] == state) return;
      if ($realtime - start_ns > timeout_ns) begin
        fail($sformatf("%s: LINK_STATUS %04h after %0.0f ns, expected state %0d", where, data, timeout_ns, state));
        return;
      end
    end
  endtask

  // With the partner's acknowledgements held, the engine fills exactly its tile credit,
  // min(TILES_IN_FLIGHT, the partner's advertisement, OUT_TILE_LIMIT)
  task automatic tile_credit_fill(string where);
    int limit;
    limit = engine_tiles;
    if (partner.advertised_tiles < limit) limit = partner.advertised_tiles;
    if (out_tile_limit < limit) limit = out_tile_limit;
    partner.hold_acks = 1'b1;
    for (int i = 0; i < limit + 6; i++) send_out(make_tile(own_index_tile(1'b0), 0));
    for (int i = 0; i < 4000 && session_tiles_sent - session_acks_back < limit; i++) wait_core(1);
    wait_core(100);
    if (session_tiles_sent - session_acks_back != limit)
      fail($sformatf("%s: %0d tiles unacknowledged with the acknowledgements held, expected %0d", where,
                     session_tiles_sent - session_acks_back, limit));
    ring_expect(REG_OUT_LIVE, 16'(limit), {where, ": OUT_LIVE with the tile credit spent"});
    partner.hold_acks = 1'b0;
    wait_quiet(6000.0, where);
  endtask

  // LINK_CTRL.enable cleared with the session UP and the west edge idle. The session sends SYNC(0) as it enters
  // QUIET and holds link_up for LINK_UP_HOLD_EDGES more link edges; fab_in_ready then falls with core edge
  // READY_FALL_EDGE after that.
  localparam int LINK_UP_HOLD_EDGES = 2;
  localparam int READY_FALL_EDGE = 5;

  task automatic leave_up_timing();
    realtime sync_ns;
    int fall_edge;
    sync_ns = 0.0;
    fall_edge = -1;
    restart_begin();
    fork
      ring_write(REG_LINK_CTRL, 16'd0);
      begin
        for (int i = 0; i < 400 && sync_ns == 0.0; i++) begin
          @(posedge link_clk);
          #(0.12);
          if (!fab_in_ready) break;
          if (d2d_tx_valid === 1'b1 && d2d_tx_header[H_KIND_LSB +: 2] == KIND_SYNC && !d2d_tx_header[H_HEARD])
            sync_ns = link_edge_ns;
        end
        if (sync_ns == 0.0) fail("leaving UP: no SYNC(0) while fab_in_ready was high");
        else begin
          repeat (LINK_UP_HOLD_EDGES) @(posedge link_clk);
          for (int core_edge = 1; core_edge <= 12 && fall_edge < 0; core_edge++) begin
            @(posedge core_clk);
            #(0.12);
            if (!fab_in_ready) fall_edge = core_edge;
          end
          note($sformatf("leaving UP: fab_in_ready fell on core edge %0d after link_up", fall_edge));
          if (fall_edge != READY_FALL_EDGE)
            fail($sformatf("leaving UP: fab_in_ready fell on core edge %0d after link_up fell, expected %0d",
                           fall_edge, READY_FALL_EDGE));
        end
      end
    join
  endtask

  task automatic test_session();
    logic [15:0] data;
    logic [15:0] restarts;
    int syncs;

    // our engine comes up 1 us before the partner (S3)
    partner_held = 1'b1;
    release_resets();
    wait_core(300);
    syncs = syncs_seen;
    #(1000.0);
    if (syncs_seen - syncs < 40 || syncs_seen - syncs > 60)
      fail($sformatf("%0d SYNC beats in 1 us while the partner was silent, expected one every 32 cycles",
                     syncs_seen - syncs));

    // still with the partner silent: LINK_CTRL.enable cleared in LISTEN, and a core reset in HEARD, each send
    // the session back to QUIET
    ring_read(REG_LINK_RESTARTS, restarts);
    ring_read(REG_LINK_STATUS, data);
    if (data[1:0] != 2'd1) fail($sformatf("LINK_STATUS %04h with the partner silent, expected LISTEN", data));
    ring_write(REG_LINK_CTRL, 16'd0);
    ring_read(REG_LINK_STATUS, data);
    if (data[1:0] != 2'd0) fail($sformatf("LINK_STATUS %04h after LINK_CTRL.enable cleared in LISTEN", data));
    ring_write(REG_LINK_CTRL, 16'd1);
    wait_session_state(2'd1, 2000.0, "enable set again");
    rx_inject.push_back(make_header(KIND_SYNC, 1'b0, 1'b0, 0, 0, 1'b0, 8'd0,
                                    42'(partner.advertised_slots) | (42'(partner.advertised_tiles) << S_TILES_LSB)));
    wait_link(8);
    ring_read(REG_LINK_STATUS, data);
    if (data[1:0] != 2'd2) fail($sformatf("LINK_STATUS %04h after a SYNC(0) in LISTEN, expected HEARD", data));
    syncs = syncs_seen;
    for (int i = 0; i < 100 && syncs_seen == syncs; i++) wait_link(1);
    if (syncs_seen == syncs || !last_sync_heard) fail("no SYNC(1) sent in HEARD");
    @(posedge core_clk);
    #(0.25);
    core_rst_n = 1'b0;
    wait_core(20);
    ring_read(REG_LINK_STATUS, data);
    if (data[1:0] != 2'd0) fail($sformatf("LINK_STATUS %04h after a core reset in HEARD, expected QUIET", data));
    @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b1;
    wait_session_state(2'd1, 3000.0, "core reset in HEARD");
    ring_read(REG_LINK_RESTARTS, data);
    if (data != restarts + 16'd2)
      fail($sformatf("LINK_RESTARTS went from %0d to %0d over two entries into QUIET", restarts, data));
    ring_write(REG_LINK_RESTARTS, 16'd0);
    ring_expect(REG_LINK_RESTARTS, 16'd0, "LINK_RESTARTS after a write");

    // a TILE and a NONE beat in LISTEN, with a sector and returns, are dropped
    rx_inject.push_back(make_header(KIND_TILE, 1'b1, 1'b0, 7, 7, 1'b1, 8'd0, make_fields(32'h0010_7788, 1, 2, 3)));
    rx_inject.push_back(make_header(KIND_NONE, 1'b1, 1'b0, 7, 7, 1'b0, 8'd0, '0));
    wait_link(8);
    partner.restart();
    partner_restarts_seen = partner.restarts;
    partner_held = 1'b0;
    wait_up(3000.0, "partner released 1 us later");
    engine.clear_counters();
    traffic(1500.0);
    wait_quiet(4000.0, "partner released 1 us later");
    check_idle_registers("partner released 1 us later");

    // both engines reset in mid-traffic, and ours released 1 us after the partner
    fill_outgoing = 1'b1;
    fill_arriving = 1'b1;
    #(500.0);
    restart_begin();
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    partner.restart();
    partner_restarts_seen = partner.restarts;
    #(1000.0);
    @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b1;
    @(posedge link_clk);
    #(0.3);
    link_rst_n = 1'b1;
    restart_end(6000.0, "engine released 1 us after the partner");
    #(1000.0);
    fill_outgoing = 1'b0;
    fill_arriving = 1'b0;
    wait_quiet(4000.0, "engine released 1 us after the partner");
    check_idle_registers("engine released 1 us after the partner");

    // LINK_CTRL.enable off and on
    ring_write(REG_LINK_RESTARTS, 16'd0);
    fill_outgoing = 1'b1;
    fill_arriving = 1'b1;
    #(500.0);
    restart_begin();
    ring_write(REG_LINK_CTRL, 16'd0);
    #(800.0);
    ring_read(REG_LINK_STATUS, data);
    if (data[1:0] != 2'd0) fail($sformatf("LINK_STATUS %04h with the link disabled, expected QUIET", data));
    ring_expect(REG_LINK_CTRL, 16'd0, "LINK_CTRL");
    ring_read(REG_CORE_STATUS, data);
    if (data[0]) fail($sformatf("CORE_STATUS %04h shows the core running with the link disabled", data));
    if (partner.is_up()) fail("partner still up with our link disabled");
    ring_write(REG_LINK_CTRL, 16'd1);
    restart_end(6000.0, "link enable");
    #(800.0);
    fill_outgoing = 1'b0;
    fill_arriving = 1'b0;
    wait_quiet(4000.0, "link enable");
    ring_expect(REG_LINK_RESTARTS, 16'd1, "LINK_RESTARTS after disable and enable");
    check_idle_registers("link enable");

    // leaving UP with the west edge idle, then a session in which the partner advertises 68 tiles: bits 0, 1,
    // 3, 4 and 5 of the count clear and bits 2 and 6 set, the complement of the tables run's 59
    leave_up_timing();
    partner.advertised_tiles = 68;
    ring_write(REG_LINK_CTRL, 16'd1);
    restart_end(6000.0, "link enable after leaving UP");
    tile_credit_fill("68 tiles advertised");
    check_idle_registers("68 tiles advertised");

    // The partner holds its SYNC(0) until it hears ours, then sends SYNC(0) and SYNC(1) back to back, so our
    // engine gets SYNC(1) while in HEARD and must answer it (a fault the protocol models found)
    restart_begin();
    partner.sync_race = 1'b1;
    ring_write(REG_LINK_CTRL, 16'd0);
    #(400.0);
    ring_write(REG_LINK_CTRL, 16'd1);
    restart_end(6000.0, "SYNC(1) received in HEARD");
    if (partner.sync_race) fail("bench: the SYNC race was not set up");
    traffic(500.0);
    wait_quiet(4000.0, "SYNC(1) received in HEARD");
    check_idle_registers("SYNC(1) received in HEARD");
  endtask

  // ------------------------------------------------------------------ backpressure

  task automatic test_backpressure();
    // adapter credits short and then withheld
    tx_grant_percent = 30;
    traffic(800.0);
    tx_grant_percent = 100;
    fill_outgoing = 1'b1;
    tx_grant_hold = 1'b1;
    #(300.0);
    tx_grant_hold = 1'b0;
    #(300.0);
    fill_outgoing = 1'b0;
    wait_quiet(4000.0, "adapter credits");

    // end-to-end credits: the partner advertised few slots and tiles, and holds its returns for a while
    fill_outgoing = 1'b1;
    #(300.0);
    partner.tx_stall = 1'b1;
    #(400.0);
    partner.tx_stall = 1'b0;
    #(300.0);
    fill_outgoing = 1'b0;
    wait_quiet(4000.0, "end-to-end credits");

    // a low OUT_TILE_LIMIT
    ring_write(REG_OUT_TILE_LIMIT, 16'd3);
    out_tile_limit = 3;
    traffic(600.0);
    wait_quiet(4000.0, "OUT_TILE_LIMIT 3");
    ring_write(REG_OUT_TILE_LIMIT, 16'(engine_tiles));
    out_tile_limit = engine_tiles;

    // fab_out_ready and fab_in_valid with gaps, commands ahead of their sectors, d2d_rx with gaps
    out_ready_percent = 40;
    in_valid_percent = 50;
    early_fabric = 1'b1;
    partner.early_commands = 1'b1;
    partner.send_percent = 60;
    random_snoop_percent = 2;
    rx_reserved_beats = 4;
    traffic(1200.0);
    if (rx_reserved_beats != 0) fail("bench: reserved beats were not all sent");
    out_ready_hold = 1'b1;
    fill_arriving = 1'b1;
    #(400.0);
    out_ready_hold = 1'b0;
    fill_arriving = 1'b0;
    random_snoop_percent = 0;
    wait_quiet(6000.0, "gaps");
    out_ready_percent = 100;
    in_valid_percent = 100;
    partner.send_percent = 100;
    check_idle_registers("backpressure");
    ring_expect_range(REG_RESENDS, engine.resend_count, "RESENDS");
  endtask

  // ------------------------------------------------------------------ ring

  // frames for other nodes pass unchanged, one ring cycle after they are registered
  task automatic ring_forwarding();
    logic [15:0] words[$];
    logic [15:0] response[$];
    longint driven[$];
    int forwarded;

    // frames for other nodes, and idle words, pass unchanged one cycle after they are registered
    ring_rx_words.delete();
    ring_rx_cycles.delete();
    ring_tx_cycles.delete();
    for (int node = 1; node < 32; node += 3) begin
      words.push_back(ring_header(2'(1 + node % 3), node % 2, node, 8'(node * 7)));
      words.push_back(16'(node * 16'h0911));
    end
    words.push_back(16'h0000);
    words.push_back(16'h3fff);
    foreach (words[i]) begin
      ring_tx_words.push_back(words[i]);
      ring_tx_valid.push_back(1'b1);
    end
    repeat (words.size() + 8) @(posedge ring_clk);
    #(1.0);
    if (ring_rx_words.size() != words.size())
      fail($sformatf("ring forwarded %0d words of %0d", ring_rx_words.size(), words.size()));
    foreach (ring_rx_words[i]) begin
      if (i < words.size() && i < ring_tx_cycles.size()) begin
        if (ring_rx_words[i] != words[i])
          fail($sformatf("ring word %0d forwarded as %04h, sent %04h", i, ring_rx_words[i], words[i]));
        if (ring_rx_cycles[i] != ring_tx_cycles[i] + 2)
          fail($sformatf("ring word %0d forwarded after %0d cycles", i, ring_rx_cycles[i] - ring_tx_cycles[i] - 1));
      end
    end

    // a read of our own followed by a burst for another node: the burst passes on time, and the response
    // goes out in the gap after it
    ring_rx_words.delete();
    ring_rx_cycles.delete();
    ring_tx_cycles.delete();
    words.delete();
    words.push_back(ring_header(RING_READ, 1'b0, 0, REG_ID));
    words.push_back(16'h0000);
    for (int i = 0; i < 10; i++) words.push_back(i % 2 == 0 ? ring_header(RING_WRITE, 1'b0, 9, 8'(i)) : 16'(i));
    foreach (words[i]) begin
      ring_tx_words.push_back(words[i]);
      ring_tx_valid.push_back(1'b1);
    end
    repeat (words.size() + 40) @(posedge ring_clk);
    #(1.0);
    forwarded = 2;
    foreach (ring_rx_words[i]) begin
      if (forwarded < words.size() && ring_rx_cycles[i] == ring_tx_cycles[forwarded] + 2) begin
        if (ring_rx_words[i] != words[forwarded])
          fail($sformatf("ring word forwarded as %04h during a response, sent %04h", ring_rx_words[i], words[forwarded]));
        forwarded++;
      end else response.push_back(ring_rx_words[i]);
    end
    if (forwarded != words.size()) fail($sformatf("ring forwarded %0d of 10 words around a response", forwarded - 2));
    if (response.size() != 2 || response[0] != ring_header(RING_RESPONSE, 1'b0, 0, REG_ID) || response[1] != ID_VALUE)
      fail($sformatf("ring response around forwarded words: %0d words, %04h %04h", response.size(),
                     response.size() > 0 ? response[0] : 16'h0, response.size() > 1 ? response[1] : 16'h0));
  endtask

  // The link clock stops 2 ns after this ring cycle. Six cycles after a frame's header leaves the master,
  // the link registers have acknowledged and have not yet seen the request fall.
  longint stop_link_at = -1;

  always @(posedge ring_clk) begin
    #(0.6);
    if (ring_cycles == stop_link_at) begin
      #(2.0);
      link_clock_stopped = 1'b1;
      stop_link_at = -1;
    end
  end

  task automatic test_ring();
    logic [15:0] data;
    logic [15:0] restarts;
    longint start;
    bit error;
    rxe_tile tile;

    // reset values
    ring_expect(REG_ID, ID_VALUE, "ID");
    ring_expect(REG_CORE_CTRL, 16'h0001, "CORE_CTRL");
    ring_expect(REG_OUT_TILE_LIMIT, 16'(engine_tiles), "OUT_TILE_LIMIT");
    ring_expect(REG_LINK_CTRL, 16'h0001, "LINK_CTRL");
    ring_expect(REG_CORE_STATUS, 16'h0005, "CORE_STATUS");
    ring_expect(REG_OUT_LIVE, 16'd0, "OUT_LIVE");
    ring_expect(REG_ARR_LIVE, 16'd0, "ARR_LIVE");
    ring_expect(REG_OWNERSHIP_ERRORS, 16'd0, "OWNERSHIP_ERRORS");
    ring_expect(REG_STALE_DROPS, 16'd0, "STALE_DROPS");
    ring_expect(REG_RESENDS, 16'd0, "RESENDS");
    ring_expect(REG_BANK_CONFLICTS, 16'd0, "BANK_CONFLICTS");
    ring_expect(REG_SNOOP_HITS, 16'd0, "SNOOP_HITS");
    ring_expect(REG_LINK_STATUS, 16'h8003, "LINK_STATUS");
    ring_read(REG_LINK_RESTARTS, data);
    if (data > 16'd1) fail($sformatf("LINK_RESTARTS %0d after one reset", data));

    // writes to read-only registers are ignored
    ring_write(REG_ID, 16'h1234);
    ring_write(REG_CORE_STATUS, 16'hffff);
    ring_write(REG_OUT_LIVE, 16'h0007);
    ring_write(REG_LINK_STATUS, 16'h0000);
    ring_expect(REG_ID, ID_VALUE, "ID after a write");
    ring_expect(REG_CORE_STATUS, 16'h0005, "CORE_STATUS after a write");
    ring_expect(REG_OUT_LIVE, 16'd0, "OUT_LIVE after a write");
    ring_expect(REG_LINK_STATUS, 16'h8003, "LINK_STATUS after a write");

    // addresses with no register
    ring_access(1'b0, 8'h04, 16'h0, data, error);
    if (!error) fail("read of 0x04 did not get an error response");
    ring_access(1'b0, 8'h0f, 16'h0, data, error);
    if (!error) fail("read of 0x0F did not get an error response");
    ring_access(1'b1, 8'h30, 16'h5a5a, data, error);
    if (!error) fail("write of 0x30 did not get an error response");
    ring_access(1'b0, 8'hff, 16'h0, data, error, 3);
    if (!error) fail("read of 0xFF did not get an error response");

    // read and write back, with traffic
    ring_write(REG_OUT_TILE_LIMIT, 16'd5);
    ring_expect(REG_OUT_TILE_LIMIT, 16'd5, "OUT_TILE_LIMIT");
    out_tile_limit = 5;
    traffic(500.0);
    wait_quiet(4000.0, "OUT_TILE_LIMIT 5");
    ring_write(REG_OUT_TILE_LIMIT, 16'(engine_tiles));
    out_tile_limit = engine_tiles;
    ring_write(REG_LINK_CTRL, 16'h0001);
    ring_expect(REG_LINK_CTRL, 16'h0001, "LINK_CTRL");

    // west_enable off holds fab_in_ready low from the next tile boundary
    fill_outgoing = 1'b1;
    #(200.0);
    ring_write(REG_CORE_CTRL, 16'h0000);
    wait_core(60);
    if (seen_in_ready || west_lacking.size() != 0) fail("fab_in_ready still high with west_enable off");
    ring_expect(REG_CORE_CTRL, 16'h0000, "CORE_CTRL");
    wait_core(100);
    if (seen_in_ready) fail("fab_in_ready rose with west_enable off");
    ring_write(REG_CORE_CTRL, 16'h0001);
    #(300.0);
    fill_outgoing = 1'b0;
    wait_quiet(4000.0, "west_enable");

    // counters count and clear
    tile = make_tile(32'h0000_7000, 1);
    snoop_with_command = tile;
    send_out(tile);
    wait_quiet(3000.0, "RESEND for the counters");
    ring_expect(REG_RESENDS, 16'd1, "RESENDS");
    ring_expect(REG_SNOOP_HITS, 16'd1, "SNOOP_HITS");
    ring_write(REG_RESENDS, 16'h0000);
    ring_write(REG_SNOOP_HITS, 16'h0000);
    ring_write(REG_BANK_CONFLICTS, 16'h0000);
    ring_write(REG_OWNERSHIP_ERRORS, 16'h00ff);
    ring_write(REG_STALE_DROPS, 16'h8000);
    ring_write(REG_LINK_RESTARTS, 16'h0001);
    ring_expect(REG_OWNERSHIP_ERRORS, 16'd0, "OWNERSHIP_ERRORS after clear");
    ring_expect(REG_STALE_DROPS, 16'd0, "STALE_DROPS after clear");
    ring_expect(REG_LINK_RESTARTS, 16'd0, "LINK_RESTARTS after clear");
    ring_expect(REG_RESENDS, 16'd0, "RESENDS after clear");
    ring_expect(REG_SNOOP_HITS, 16'd0, "SNOOP_HITS after clear");
    ring_expect(REG_BANK_CONFLICTS, 16'd0, "BANK_CONFLICTS after clear");

    // frames for other nodes
    ring_forwarding();

    // accesses to a domain in reset get an error response, and a write there has no effect
    restart_begin();
    core_rst_n = 1'b0;
    wait_core(30);
    ring_access(1'b0, REG_CORE_CTRL, 16'h0, data, error);
    if (!error) fail("read of CORE_CTRL with the core in reset did not get an error response");
    ring_access(1'b1, REG_OUT_TILE_LIMIT, 16'd7, data, error);
    if (!error) fail("write of OUT_TILE_LIMIT with the core in reset did not get an error response");
    ring_expect(REG_ID, ID_VALUE, "ID with the core in reset");
    ring_expect(REG_LINK_CTRL, 16'h0001, "LINK_CTRL with the core in reset");
    #(0.3);
    core_rst_n = 1'b1;
    restart_end(6000.0, "core reset under the ring");
    ring_expect(REG_OUT_TILE_LIMIT, 16'(engine_tiles), "OUT_TILE_LIMIT after an erroneous write");

    restart_begin();
    link_rst_n = 1'b0;
    wait_link(30);
    ring_access(1'b0, REG_LINK_STATUS, 16'h0, data, error);
    if (!error) fail("read of LINK_STATUS with the link in reset did not get an error response");
    ring_access(1'b1, REG_LINK_CTRL, 16'h0, data, error);
    if (!error) fail("write of LINK_CTRL with the link in reset did not get an error response");
    ring_expect(REG_CORE_CTRL, 16'h0001, "CORE_CTRL with the link in reset");
    #(0.3);
    link_rst_n = 1'b1;
    restart_end(6000.0, "link reset under the ring");
    ring_expect(REG_LINK_CTRL, 16'h0001, "LINK_CTRL after an erroneous write");

    // a stopped clock: the access under way when the link clock stops is done or errors, and later accesses
    // to a domain without a clock get no answer within 64 ring cycles, so they error and have no effect
    ring_read(REG_LINK_RESTARTS, restarts);
    stop_link_at = ring_cycles + 6;
    ring_access(1'b0, REG_LINK_CTRL, 16'h0, data, error);
    if (!link_clock_stopped) fail("bench: the link clock was not stopped during the access");
    if (!error && data != 16'h0001) fail($sformatf("LINK_CTRL reads %04h as the link clock stops", data));
    start = ring_cycles;
    ring_access(1'b1, REG_LINK_CTRL, 16'h0, data, error);
    if (!error) fail("write of LINK_CTRL with the link clock stopped did not get an error response");
    if (ring_cycles - start < 64) fail($sformatf("error response after %0d ring cycles, before the time-out", ring_cycles - start));
    core_clock_stopped = 1'b1;
    start = ring_cycles;
    ring_access(1'b1, REG_OUT_TILE_LIMIT, 16'd9, data, error);
    if (!error) fail("write of OUT_TILE_LIMIT with the core clock stopped did not get an error response");
    if (ring_cycles - start < 64) fail($sformatf("error response after %0d ring cycles, before the time-out", ring_cycles - start));
    ring_expect(REG_ID, ID_VALUE, "ID with the fast clocks stopped");
    link_clock_stopped = 1'b0;
    core_clock_stopped = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_expect(REG_LINK_CTRL, 16'h0001, "LINK_CTRL after a write that timed out");
    ring_expect(REG_OUT_TILE_LIMIT, 16'(engine_tiles), "OUT_TILE_LIMIT after a write that timed out");
    ring_expect(REG_LINK_RESTARTS, restarts, "LINK_RESTARTS after the link clock stopped");
    ring_read(REG_LINK_STATUS, data);
    if (data[1:0] != 2'd3) fail($sformatf("LINK_STATUS %04h after the link clock stopped, expected UP", data));

    traffic(500.0);
    wait_quiet(4000.0, "ring");
    check_idle_registers("ring");
  endtask

  // ------------------------------------------------------------------ ring accesses racing a reset

  // The reset port of one fast domain low for `length` cycles of its clock (two is the shortest the
  // integration notes allow), from `offset` cycles after its next edge
  task automatic reset_pulse(string domain, int offset, int length);
    if (domain == "core") begin
      repeat (offset + 1) @(posedge core_clk);
      #(0.25);
      core_rst_n = 1'b0;
      repeat (length) @(posedge core_clk);
      #(0.3);
      core_rst_n = 1'b1;
    end else begin
      repeat (offset + 1) @(posedge link_clk);
      #(0.2);
      link_rst_n = 1'b0;
      repeat (length) @(posedge link_clk);
      #(0.25);
      link_rst_n = 1'b1;
    end
  endtask

  // A ring access queued just after a ring edge, and a reset pulse of its target's domain `delay` ring
  // cycles later. With a delay of 3 the pulse comes before the request rises, with 4 it meets the request as
  // it rises, with 5 as it crosses, and with 6 or 7 the acknowledge on its way back. `cycles` gives the ring
  // cycles from queueing to the response.
  task automatic ring_access_reset(string domain, bit write, logic [7:0] address, logic [15:0] value, int delay,
                                   int offset, int length, output logic [15:0] data, output bit error,
                                   output int cycles);
    logic [15:0] response;
    bit response_error;
    int start;
    @(posedge ring_clk);
    #(1.0);
    start = ring_cycles;
    fork
      ring_access(write, address, value, response, response_error);
      begin
        repeat (delay) @(posedge ring_clk);
        reset_pulse(domain, offset, length);
      end
    join
    data = response;
    error = response_error;
    cycles = ring_cycles - start;
  endtask

  // After a reset, the written register holds its reset value or, where the write was done, the value
  // written. A write that got an error response has no effect.
  task automatic reset_write_outcome(string where, logic [7:0] address, logic [15:0] reset_value,
                                     logic [15:0] written, bit error, bit done_after);
    logic [15:0] data;
    bit read_error;
    ring_access(1'b0, address, 16'h0000, data, read_error);
    if (read_error) fail($sformatf("%s: the read back got an error response", where));
    else if (error && data != reset_value)
      fail($sformatf("%s: the write got an error response, and the register reads %04h after the reset, expected %04h",
                     where, data, reset_value));
    else if (!error && done_after && data != written)
      fail($sformatf("%s: the write was done after the reset, and the register reads %04h, expected %04h", where,
                     data, written));
    else if (!error && data != written && data != reset_value)
      fail($sformatf("%s: the register reads %04h after a write of %04h and a reset to %04h", where, data,
                     written, reset_value));
    if (verbose) note($sformatf("%s: error %0d, reads %04h", where, error, data));
    if (data != reset_value) ring_write(address, reset_value);
  endtask

  // Ring writes racing a reset of their target's domain: OUT_TILE_LIMIT for the core (7 written, reset to
  // TILES_IN_FLIGHT) and LINK_CTRL for the link (0 written, reset to 1), each pulse swept from before the
  // request rises to the acknowledge's way back in steps of one domain cycle. A write that gets an error
  // response must have no effect, and with both clocks running every write is answered well inside the
  // 64-cycle time-out. After each length, a write whose frame enters the node in the ring's first cycle after
  // the reset port rises lands after the reset if it is done.
  localparam int RACE_RESPONSE_CYCLES = 48;

  task automatic test_ring_reset_writes();
    string domains[2];
    int lengths[3];
    logic [7:0] address;
    logic [15:0] reset_value;
    logic [15:0] written;
    logic [15:0] data;
    bit error;
    int cycles;
    int errors_seen;
    int writes;
    string where;
    domains = '{"core", "link"};
    lengths = '{2, 4, 11};
    foreach (domains[d]) begin
      address = domains[d] == "core" ? REG_OUT_TILE_LIMIT : REG_LINK_CTRL;
      reset_value = domains[d] == "core" ? 16'(engine_tiles) : 16'h0001;
      written = domains[d] == "core" ? 16'd7 : 16'h0000;
      errors_seen = 0;
      writes = 0;
      restart_begin();
      foreach (lengths[l]) begin
        for (int delay = 3; delay <= 7; delay++) begin
          for (int offset = 0; offset <= 5; offset++) begin
            where = $sformatf("write racing a %s reset of %0d cycles, %0d ring and %0d %s cycles after it was queued",
                              domains[d], lengths[l], delay, offset, domains[d]);
            ring_access_reset(domains[d], 1'b1, address, written, delay, offset, lengths[l], data, error, cycles);
            errors_seen += error;
            writes++;
            if (cycles > RACE_RESPONSE_CYCLES)
              fail($sformatf("%s: answered after %0d ring cycles with both clocks running", where, cycles));
            reset_write_outcome(where, address, reset_value, written, error, 1'b0);
          end
        end
        reset_pulse(domains[d], 0, lengths[l]);
        ring_access(1'b1, address, written, data, error);
        reset_write_outcome($sformatf("write in the first ring cycle after a %s reset of %0d cycles", domains[d],
                                      lengths[l]), address, reset_value, written, error, 1'b1);
      end
      note($sformatf("writes racing a %s reset: %0d of %0d got an error response", domains[d], errors_seen,
                     writes));
      restart_end(6000.0, {"writes racing a ", domains[d], " reset"});
    end
    traffic(500.0);
    wait_quiet(4000.0, "writes racing resets");
    check_idle_registers("writes racing resets");
  endtask

  // Ring reads racing a reset of their target's domain, the pulse swept across the acknowledge's way back:
  // the response carries the register's value or an error with data 0. Then a read in the ring's first cycle
  // after the reset port rises.
  task automatic test_ring_reset_reads();
    string domains[2];
    int lengths[3];
    logic [7:0] address;
    logic [15:0] value;
    logic [15:0] data;
    bit error;
    int cycles;
    int errors_seen;
    domains = '{"core", "link"};
    lengths = '{2, 8, 11};
    foreach (domains[d]) begin
      address = domains[d] == "core" ? REG_OUT_TILE_LIMIT : REG_LINK_CTRL;
      value = domains[d] == "core" ? 16'(engine_tiles) : 16'h0001;
      errors_seen = 0;
      restart_begin();
      foreach (lengths[l]) begin
        for (int delay = 6; delay <= 7; delay++) begin
          for (int offset = 0; offset <= 5; offset++) begin
            ring_access_reset(domains[d], 1'b0, address, 16'h0000, delay, offset, lengths[l], data, error, cycles);
            errors_seen += error;
            if (cycles > RACE_RESPONSE_CYCLES)
              fail($sformatf("read racing a %s reset of %0d cycles, %0d ring and %0d %s cycles after it was queued: answered after %0d ring cycles with both clocks running",
                             domains[d], lengths[l], delay, offset, domains[d], cycles));
            if (!error && data != value)
              fail($sformatf("read racing a %s reset of %0d cycles, %0d ring and %0d %s cycles after it was queued: data %04h without an error, expected %04h",
                             domains[d], lengths[l], delay, offset, domains[d], data, value));
          end
        end
        reset_pulse(domains[d], 0, lengths[l]);
        ring_access(1'b0, address, 16'h0000, data, error);
        if (!error && data != value)
          fail($sformatf("a read in the first ring cycle after a %s reset of %0d cycles: data %04h, error %0d",
                         domains[d], lengths[l], data, error));
      end
      note($sformatf("reads racing a %s reset: %0d of %0d got an error response", domains[d], errors_seen,
                     2 * 6 * $size(lengths)));
      restart_end(6000.0, {"reads racing a ", domains[d], " reset"});
    end
    traffic(500.0);
    wait_quiet(4000.0, "reads racing resets");
    check_idle_registers("reads racing resets");
  endtask

  // ------------------------------------------------------------------ capture and shift

  realtime last_scan_edge_ns = -1.0;
  bit watch_shift = 1'b0;
  int shift_changes = 0;
  logic [576:0] shift_offer;

  always @(posedge scan_clk) last_scan_edge_ns = $realtime;

  always @(d2d_rx_credit or fab_out_valid or fab_out_data or d2d_tx_valid or fab_in_ready) begin
    if (watch_shift) begin
      shift_changes++;
      if ($realtime != last_scan_edge_ns)
        fail($sformatf("an output changed at %0.3f ns in shift, away from a scan_clk edge", $realtime));
    end
  end

  // outputs of each fast domain that move in shift
  int core_shift_changes = 0;
  int link_shift_changes = 0;

  always @(fab_in_ready or fab_out_valid or fab_out_cmd or fab_out_data) if (watch_shift) core_shift_changes++;
  always @(d2d_tx_valid or d2d_tx_header or d2d_tx_payload or d2d_rx_credit) if (watch_shift) link_shift_changes++;

  // In test mode the ring node runs on scan_clk: words for other nodes, idle words among them, leave one
  // scan_clk cycle after they are registered.
  task automatic ring_on_scan_clock();
    logic [15:0] words[$];
    logic [16:0] seen[$];
    words = '{ring_header(RING_WRITE, 1'b0, 9, 8'h21), 16'h1234, 16'h0000, ring_header(RING_READ, 1'b1, 17, 8'h10),
              16'hbeef, ring_header(RING_RESPONSE, 1'b0, 30, 8'h03)};
    ring_on_scan = 1'b1;
    for (int i = 0; i < words.size() + 3; i++) begin
      @(posedge scan_clk);
      #(1.0);
      seen.push_back({cfg_out_valid, cfg_out_data});
      cfg_in_valid = i < words.size();
      cfg_in_data = i < words.size() ? words[i] : 16'h0000;
    end
    for (int i = 0; i < words.size(); i++)
      if (seen[i + 2] !== {1'b1, words[i]})
        fail($sformatf("test mode: ring word %04h left as %0b %04h two scan_clk edges after it was driven", words[i],
                       seen[i + 2][16], seen[i + 2][15:0]));
    if (seen[1][16] !== 1'b0) fail("test mode: cfg_out_valid high before any word was registered");
    cfg_in_valid = 1'b0;
    ring_on_scan = 1'b0;
  endtask

  // cycles of link_clk from one trigger to the rise of d2d_rx_credit
  task automatic trigger_and_watch(bit rx_value, output int rise_after, output int fall_after);
    logic previous;
    rise_after = -1;
    fall_after = -1;
    d2d_rx_valid = rx_value;
    @(posedge scan_clk);
    #(1.0);
    dft_trigger = 1'b1;
    previous = d2d_rx_credit;
    for (int cycle = 1; cycle <= 48; cycle++) begin
      @(posedge link_clk);
      #(0.1);
      if (d2d_rx_credit !== previous) begin
        if (d2d_rx_credit === 1'b1 && rise_after < 0) begin
          rise_after = cycle;
          d2d_rx_valid = 1'b0;
        end else if (d2d_rx_credit === 1'b0 && fall_after < 0) fall_after = cycle;
        else fail($sformatf("d2d_rx_credit changed again %0d link cycles after a trigger", cycle));
        previous = d2d_rx_credit;
      end
    end
    @(posedge scan_clk);
    #(1.0);
    dft_trigger = 1'b0;
    repeat (2) @(posedge scan_clk);
  endtask

  function automatic int sector_index(rxe_tile tile, logic [511:0] data);
    for (int k = 0; k < MAX_SECTORS; k++) if (data === tile.data[k]) return k;
    return -1;
  endfunction

  function automatic int stream_index(rxe_tile first, rxe_tile second);
    if (!fab_out_valid) return -1;
    if (sector_index(first, fab_out_data) >= 0) return sector_index(first, fab_out_data);
    if (sector_index(second, fab_out_data) >= 0) return 4 + sector_index(second, fab_out_data);
    return -1;
  endfunction

  task automatic test_capture();
    int first_rise;
    int first_fall;
    rxe_tile first;
    rxe_tile second;
    int rise;
    int fall;
    int lead;
    int reference_index;
    int index;

    // two four-sector tiles wait on fab_out
    out_ready_hold = 1'b1;
    first = make_tile(32'h0010_8000, 4);
    second = make_tile(32'h0010_8100, 4);
    send_in(first);
    send_in(second);
    capture_tiles.push_back(first);
    capture_tiles.push_back(second);
    wait_link(400);
    link_model_on = 1'b0;
    @(posedge core_clk);
    #(0.1);
    fab_in_valid = 1'b0;
    fab_snoop_valid = 1'b0;
    fab_out_ready = 1'b0;
    d2d_tx_credit = 1'b0;
    d2d_rx_valid = 1'b0;
    if (!(fab_out_valid && fab_out_cmd[C_COMMAND_VALID] && fab_out_cmd[31:0] == first.fields.tile &&
          sector_index(first, fab_out_data) == 0))
      fail("capture set-up: the first tile is not waiting on fab_out");

    // functional reference: two edges with fab_out_ready high
    fab_out_ready = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
    #(0.1);
    fab_out_ready = 1'b0;
    reference_index = fab_out_valid ? sector_index(first, fab_out_data) : -1;
    $display("BENCH fab_out moved %0d sectors in two functional edges", reference_index);
    fab_out_ready = 1'b1;
    while (!(fab_out_valid && fab_out_cmd[C_COMMAND_VALID] && fab_out_cmd[31:0] == second.fields.tile)) begin
      @(posedge core_clk);
      #(0.1);
      fab_out_ready = !(fab_out_valid && fab_out_cmd[C_COMMAND_VALID] && fab_out_cmd[31:0] == second.fields.tile);
      end
    fab_out_ready = 1'b0;
    repeat (4) @(posedge core_clk);
    #(0.1);

    // capture mode: the clocks stop until a trigger
    d2d_rx_valid = 1'b0;
    repeat (4) @(posedge link_clk);
    @(posedge scan_clk);
    #(1.0);
    dft_test_mode = 1'b1;
    dft_scan_en = 1'b0;
    repeat (3) @(posedge scan_clk);
    #(1.0);
    ring_on_scan_clock();

    // core: exactly two transfers per trigger, counted along the sectors of the two tiles
    for (int i = 0; i < 2; i++) begin
      index = stream_index(first, second);
      fab_out_ready = 1'b1;
      trigger_and_watch(1'b1, rise, fall);
      fab_out_ready = 1'b0;
      if (i == 0) begin
        first_rise = rise;
        first_fall = fall;
      end
      if (stream_index(first, second) != index + reference_index)
        fail($sformatf("capture: fab_out moved from sector %0d to %0d on a trigger, %0d sectors in two functional edges",
                       index, stream_index(first, second), reference_index));
    end
    rise = first_rise;
    fall = first_fall;

    // link: the credit rises on the second pulse, and the next trigger's first pulse keeps it
    if (rise < 0) fail("capture: no d2d_rx_credit after a trigger, so fewer than two link pulses");
    if (fall >= 0) fail("capture: d2d_rx_credit fell again within the trigger, so more than three link pulses");
    lead = rise - 1;
    for (int i = 0; i < 3; i++) begin
      trigger_and_watch(1'b0, rise, fall);
      if (rise >= 0) fail("capture: d2d_rx_credit rose on a trigger with no beat");
      if (fall != lead + 1)
        fail($sformatf("capture: d2d_rx_credit fell %0d link cycles after the trigger, expected %0d; the trigger before gave %s",
                       fall, lead + 1, fall == lead ? "three pulses" : "a wrong count"));
      trigger_and_watch(1'b1, rise, fall);
      if (rise != lead + 1) fail($sformatf("capture: d2d_rx_credit rose %0d link cycles after the trigger, expected %0d",
                                           rise, lead + 1));
      if (fall >= 0) fail("capture: d2d_rx_credit fell within the trigger");
    end
    $display("FIGURE capture_trigger_to_pulse_link_cycles %0d", lead);

    // shift: no functional pulses, whatever the trigger does, even a trigger that rises right after the shift
    // starts, before the scan side of each controller has taken over
    @(posedge scan_clk);
    #(1.0);
    if (shift_function && fab_out_valid !== 1'b1) fail("shift set-up: no transfer waiting on fab_out");
    shift_offer = {fab_out_valid, fab_out_cmd, fab_out_data};
    watch_shift = 1'b1;
    fab_out_ready = 1'b1;
    d2d_rx_valid = 1'b1;
    dft_scan_en = 1'b1;
    #(2.0);
    dft_trigger = 1'b1;
    repeat (2) @(posedge scan_clk);
    #(1.0);
    dft_trigger = 1'b0;
    fab_out_ready = 1'b0;

    // With +shift_function, which only the RTL runs: in shift every register runs on scan_clk, so the core
    // domain's fab_out registers take the fabric's ready, and the link domain returns a d2d_rx_credit for
    // each beat one scan_clk cycle after it registers it. The netlist simulations leave this out, because there
    // dft_scan_en also makes each scan flop take its scan input; its chains are flushed by the scan shift check.
    if (shift_function && {fab_out_valid, fab_out_cmd, fab_out_data} === shift_offer)
      fail("shift: fab_out kept its offer through two scan_clk edges with fab_out_ready high");
    for (int i = 0; i < 8; i++) begin
      d2d_rx_valid = i % 2;
      dft_scan_in = random.next64()[31:0];
      #(3.3);
      dft_trigger = !dft_trigger;
      repeat (2) @(posedge scan_clk);
      #(2.1);
      if (shift_function && d2d_rx_credit !== 1'(i % 2))
        fail($sformatf("shift: d2d_rx_credit %b two scan_clk edges after d2d_rx_valid went to %0d", d2d_rx_credit,
                       i % 2));
    end

    // Shift on, longer than any chain of the stitched netlist (678 flops at most), with dft_scan_in toggling:
    // each fast domain's outputs must move, whether they follow the fabric and the adapter (RTL) or their
    // chains (netlist). A domain whose scan clock stays off moves none.
    for (int i = 0; i < 800; i++) begin
      d2d_rx_valid = i % 2;
      dft_scan_in = (i % 2) ? '1 : '0;
      @(posedge scan_clk);
      #(2.1);
    end
    $display("FIGURE shift_core_output_changes %0d", core_shift_changes);
    $display("FIGURE shift_link_output_changes %0d", link_shift_changes);
    if (core_shift_changes == 0) fail("shift: no core-domain output moved in 800 scan_clk cycles");
    if (link_shift_changes == 0) fail("shift: no link-domain output moved in 800 scan_clk cycles");
    watch_shift = 1'b0;
    dft_trigger = 1'b0;
    dft_scan_en = 1'b0;
    d2d_rx_valid = 1'b0;
    repeat (3) @(posedge scan_clk);
    $display("FIGURE shift_output_changes %0d", shift_changes);

    // capture again after shifting
    trigger_and_watch(1'b1, rise, fall);
    trigger_and_watch(1'b0, rise, fall);
    trigger_and_watch(1'b1, rise, fall);
    if (rise != lead + 1 || fall >= 0) fail("capture after shift: credit pulse pattern changed");
  endtask

  // ------------------------------------------------------------------ every table slot

  // a tile of a metadata index of its own, in the outgoing or the arriving half of the rows
  bit index_used[int];

  function automatic logic [31:0] own_index_tile(bit arriving);
    logic [31:0] tile;
    do tile = random.next64()[31:0];
    while (meta_index(tile)[7] != arriving || index_used.exists(int'(meta_index(tile))));
    index_used[int'(meta_index(tile))] = 1'b1;
    return tile;
  endfunction

  // the same, in one bank
  function automatic logic [31:0] own_bank_tile(bit arriving, logic [1:0] bank);
    logic [31:0] tile;
    do tile = own_index_tile(arriving);
    while (meta_index(tile)[1:0] != bank);
    return tile;
  endfunction

  // Address bits all 1 or all 0 but for one byte, which takes the value given. Passes of both kinds over
  // two bytes set every key bit both ways in every table slot.
  function automatic logic [31:0] pattern_tile(bit ones, int byte_index, int unsigned value);
    logic [31:0] tile;
    tile = ones ? 32'hffff_ffff : 32'h0000_0000;
    tile[byte_index * 8 +: 8] = 8'(value);
    return tile;
  endfunction

  // a core reset with one arriving tile held on fab_out, which is snooped in the first cycle after it
  task automatic core_reset_round(int slot);
    rxe_tile held;
    out_ready_hold = 1'b1;
    held = make_tile(boundary_tile(1'b1), 0);
    send_in(held);
    for (int k = 0; k < 2000 && !(seen_out_valid && seen_out_cmd[31:0] == held.fields.tile); k++) wait_core(1);
    if (!seen_out_valid) fail($sformatf("core reset with slot %0d held: no tile on fab_out", slot));
    probe_snoop_tile = held.fields.tile;
    restart_begin();
    @(posedge core_clk);
    #(0.25);
    core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    #(0.3);
    probe_core_first_cycle = 1'b1;
    core_rst_n = 1'b1;
    wait_core(20);
    if (slot >= 0)
      ring_expect(REG_SNOOP_HITS, 16'd0, $sformatf("SNOOP_HITS after a core reset with slot %0d held", slot));
    out_ready_hold = 1'b0;
    restart_end(6000.0, "core reset with a slot held");
  endtask

  task automatic test_tables();
    rxe_tile tile;
    rxe_tile arriving;
    rxe_tile ours;
    rxe_tile theirs;
    rxe_tile blocker;
    logic [31:0] addresses[$];
    int limit;
    int rounds;

    // a short partner pipeline, so that round trips do not dominate the run
    partner_delay = 10;
    rounds = engine_tiles + 4;

    // with the partner's acknowledgements held, the engine fills exactly its tile credit,
    // min(TILES_IN_FLIGHT, the partner's advertisement, OUT_TILE_LIMIT)
    limit = engine_tiles;
    if (partner.advertised_tiles < limit) limit = partner.advertised_tiles;
    if (out_tile_limit < limit) limit = out_tile_limit;
    partner.hold_acks = 1'b1;
    for (int i = 0; i < limit + 6; i++) send_out(make_tile(own_index_tile(1'b0), 0));
    for (int i = 0; i < 4000 && session_tiles_sent - session_acks_back < limit; i++) wait_core(1);
    wait_core(100);
    if (session_tiles_sent - session_acks_back != limit)
      fail($sformatf("tile credit: %0d tiles unacknowledged with the acknowledgements held, expected %0d",
                     session_tiles_sent - session_acks_back, limit));
    ring_expect(REG_OUT_LIVE, 16'(limit), "OUT_LIVE with the tile credit spent");
    partner.hold_acks = 1'b0;
    wait_quiet(6000.0, "tile credit");

    // every outgoing slot with a stale tile of each address pattern, resent in acknowledgement order: the
    // snoops come once the headers have left, with the acknowledgements held, so they meet the table
    snoop_sent = 1'b1;
    for (int pass = 0; pass < 4; pass++) begin
      for (int batch = 0; batch < 2; batch++) begin
        partner.hold_acks = 1'b1;
        for (int i = batch * rounds / 2; i < (batch + 1) * rounds / 2; i++)
          send_out(make_tile(pattern_tile(pass < 2, pass % 2, i), int'(random.below(3))));
        for (int i = 0; i < 2000 && (fabric_queue.size() > 0 || engine.outgoing_unsent.size() > 0); i++) wait_core(1);
        wait_core(20);
        partner.hold_acks = 1'b0;
        wait_quiet(8000.0, "a stale tile in every outgoing slot");
      end
    end
    snoop_sent = 1'b0;

    // and snoops that meet the commands still queued
    snoop_accepted = 1'b1;
    for (int i = 0; i < rounds; i++) send_out(make_tile(own_index_tile(1'b0), int'(random.below(3))));
    wait_quiet(8000.0, "a stale tile in the command queue");
    snoop_accepted = 1'b0;
    ring_expect_range(REG_RESENDS, engine.resend_count, "RESENDS");

    // rule 2 in every arriving slot: our command waits for the arriving copy and then carries its version
    // plus one. The second pass has the complement of each address of the first in the same slot.
    addresses.delete();
    for (int i = 0; i < engine_tiles; i++) addresses.push_back(own_index_tile(1'b1));
    for (int i = 0; i < engine_tiles; i++) addresses.push_back(~addresses[i]);
    foreach (addresses[i]) begin
      arriving = make_tile(addresses[i], 2);
      out_ready_budget = 1;
      send_in(arriving);
      wait_started(arriving, "rule 2 in every slot");
      ours = make_tile(arriving.fields.tile, int'(random.below(3)));
      send_out(ours);
      wait_accepted(ours, "rule 2 in every slot");
      wait_core(12);
      if (ours.header_ns != 0.0) fail($sformatf("rule 2: %s left while its arriving copy was live", fields_text(ours.fields)));
      out_ready_budget = -1;
      for (int k = 0; k < 400 && ours.header_ns == 0.0; k++) wait_core(1);
      if (ours.header_ns == 0.0 || ours.header_ns < arriving.done_ns || ours.fresh ||
          ours.version != arriving.version + 8'd1)
        fail($sformatf("rule 2: %s version %0d fresh %0d after arriving version %0d", fields_text(ours.fields),
                       ours.version, ours.fresh, arriving.version));
    end
    wait_quiet(4000.0, "rule 2 in every slot");

    // ownership in every arriving slot: OUT_TILE_LIMIT holds our command in the queue, where an arriving
    // copy of its tile is an ownership error and is drained without a metadata write, so our command then
    // misses
    ring_write(REG_OUT_TILE_LIMIT, 16'd1);
    out_tile_limit = 1;
    ring_write(REG_OWNERSHIP_ERRORS, 16'd0);
    engine.ownership_errors.clear();
    for (int i = 0; i < rounds; i++) begin
      partner.hold_acks = 1'b1;
      blocker = make_tile(own_index_tile(1'b0), 0);
      ours = make_tile(own_index_tile(1'b0), 1);
      send_out(blocker);
      send_out(ours);
      wait_accepted(ours, "ownership in every slot");
      for (int k = 0; k < 400 && blocker.header_ns == 0.0; k++) wait_core(1);
      wait_core(8);
      theirs = make_tile(ours.fields.tile, int'(random.below(2)));
      send_in(theirs);
      for (int k = 0; k < 3000 && partner.tx_unacked.size() > 0; k++) wait_core(1);
      if (ours.header_ns != 0.0) fail("OUT_TILE_LIMIT 1: a second tile left with the first unacknowledged");
      partner.hold_acks = 1'b0;
      for (int k = 0; k < 1000 && engine.outgoing_live.size() > 0; k++) wait_core(1);
      if (ours.header_ns == 0.0 || !ours.fresh || ours.version != 8'd0)
        fail($sformatf("ownership: %s version %0d fresh %0d after a drained arriving copy",
                       fields_text(ours.fields), ours.version, ours.fresh));
    end
    wait_quiet(4000.0, "ownership in every slot");
    ring_expect_range(REG_OWNERSHIP_ERRORS, engine.ownership_errors, "OWNERSHIP_ERRORS");
    ring_write(REG_OUT_TILE_LIMIT, 16'(engine_tiles));
    out_tile_limit = engine_tiles;

    // A snoop on an arriving tile after its first transfer on fab_out, with the tile in every arriving slot: the
    // snoop cancels its metadata write, so our next copy of the tile misses
    for (int slot = 0; slot < engine_tiles; slot++) begin
      arriving = make_tile(own_index_tile(1'b1), 2);
      out_ready_budget = 1;
      send_in(arriving);
      wait_started(arriving, "snoop on arriving in every slot");
      wait_core(4);
      snoop_queue.push_back(arriving.fields.tile);
      wait_core(4);
      out_ready_budget = -1;
      wait_quiet(3000.0, "snoop on arriving in every slot");
      ours = make_tile(arriving.fields.tile, 0);
      send_out(ours);
      wait_quiet(3000.0, "outgoing after a snoop on arriving");
      if (!ours.fresh || ours.version != 8'd0)
        fail($sformatf("snoop on arriving, round %0d: our next copy of %08h has version %0d fresh %0d", slot,
                       arriving.fields.tile, ours.version, ours.fresh));
    end

    // A core reset empties every arriving slot. Slots fill from the first after each restart, so in round n
    // the tile held on fab_out sits in slot n, and a snoop of it in the first cycle after the reset marks
    // nothing.
    core_reset_round(-1);
    for (int slot = 0; slot < engine_tiles; slot++) begin
      for (int i = 0; i < slot; i++) send_in(make_tile(boundary_tile(1'b1), 0));
      wait_quiet(4000.0, "arriving slots before a core reset");
      core_reset_round(slot);
    end

    traffic(500.0);
    wait_quiet(4000.0, "tables");
    check_idle_registers("tables");
  endtask

  // ------------------------------------------------------------------ timing around one tile

  task automatic test_timing();
    rxe_tile tile;
    rxe_tile arriving;
    rxe_tile ours;
    rxe_tile second;
    bit offered;
    logic [31:0] bank_tiles[$];
    rxe_tile again[$];
    int in_before;
    int sent_before;
    rxe_tile batch[$];
    rxe_tile replies[$];

    partner_delay = 10;

    // Our command for a tile taken from 5 cycles before to 4 cycles after the fabric takes the last transfer
    // of that tile's arriving copy, and after its first: the header always carries the arriving version plus
    // one, whether the lookup meets the metadata write in the write buffer or in the bank. A two-sector tile
    // has its first transfer taken ahead; a one-sector or clear tile has only the last.
    for (int sectors = 2; sectors >= 0; sectors--) begin
      for (int offset = sectors == 2 ? -5 : 0; offset < 5; offset++) begin
        arriving = make_tile(own_index_tile(1'b1), sectors);
        out_ready_budget = sectors == 2 ? 1 : 0;
        send_in(arriving);
        offered = 1'b0;
        for (int k = 0; k < 2000 && !offered; k++) begin
          wait_core(1);
          if (sectors == 2) offered = arriving.started_ns != 0.0 && seen_out_valid;
          else offered = seen_out_valid && seen_out_cmd[C_COMMAND_VALID] && seen_out_cmd[31:0] == arriving.fields.tile;
        end
        if (!offered) fail("command timing: the arriving tile never reached fab_out");
        wait_core(4);
        ours = make_tile(arriving.fields.tile, 1);
        ours.gap = offset > 0 ? offset : 0;
        out_ready_delay = offset < 0 ? -offset : 0;
        out_ready_budget = 1;
        send_out(ours);
        wait_quiet(3000.0, "command timing");
        out_ready_budget = -1;
        if (ours.fresh || ours.version != arriving.version + 8'd1 || ours.header_ns < arriving.done_ns)
          fail($sformatf("command %0d cycles from the last transfer of a %0d-sector arriving copy: version %0d fresh %0d, arriving version %0d",
                         offset, sectors, ours.version, ours.fresh, arriving.version));
      end
    end

    // a RESEND and a command for its tile taken 0 to 15 cycles after the acknowledgement: a RESEND not yet
    // offered when the command is taken never appears
    for (int pass = 0; pass < 2; pass++) begin
      for (int delay = 0; delay < 16; delay++) begin
        tile = make_tile(pattern_tile(pass == 1, 2, delay + 16 * pass), 1);
        snoop_with_command = tile;
        send_out(tile);
        for (int k = 0; k < 3000 && !tile.retired; k++) wait_core(1);
        wait_core(delay);
        second = make_tile(tile.fields.tile, 1);
        send_out(second);
        wait_quiet(3000.0, "RESEND and a command for its tile");
      end
    end
    ring_expect_range(REG_RESENDS, engine.resend_count, "RESENDS");

    // Arriving versions with every bit set and clear in every arriving slot: two passes of one copy per slot,
    // 55 and AA in turn, the second pass the complement of the first slot by slot. Each copy misses, so it is
    // delivered at any version, and our next copy of its tile carries that version plus one.
    for (int pass = 0; pass < 2; pass++) begin
      batch.delete();
      replies.delete();
      for (int i = 0; i < engine_tiles; i++) begin
        batch.push_back(forced_tile(own_index_tile(1'b1), 1, ((i + pass) % 2) ? 8'hAA : 8'h55, 1'b0));
        send_in(batch[i]);
      end
      wait_quiet(6000.0, "arriving versions");
      foreach (batch[i]) begin
        replies.push_back(make_tile(batch[i].fields.tile, 0));
        send_out(replies[i]);
      end
      wait_quiet(6000.0, "outgoing after arriving versions");
      foreach (replies[i])
        if (replies[i].fresh || replies[i].version != batch[i].version + 8'd1)
          fail($sformatf("arriving version %02h: next outgoing version %02h fresh %0d", batch[i].version,
                         replies[i].version, replies[i].fresh));
    end

    // A second copy at the same version (FF) checked against the first in the arriving table, with the first in
    // every slot: each round takes three slots, the first copy held on fab_out, the second and a clear tile.
    // The second is drained.
    for (int round = 0; round < engine_tiles; round++) begin
      arriving = forced_tile(own_index_tile(1'b1), 1, 8'hFF, 1'b0);
      out_ready_hold = 1'b1;
      send_in(arriving);
      for (int k = 0; k < 2000 && !(seen_out_valid && seen_out_cmd[31:0] == arriving.fields.tile); k++) wait_core(1);
      second = forced_tile(arriving.fields.tile, 1, 8'hFF, 1'b0);
      send_in(second);
      send_in(make_tile(own_index_tile(1'b1), 0));
      wait_link(30);
      out_ready_hold = 1'b0;
      for (int k = 0; k < 2000 && !(engine.required_pending() == 0 && partner.quiet()); k++) wait_core(1);
      if (second.started_ns != 0.0)
        fail($sformatf("second arriving copy in round %0d: delivered at the version of the first, still live", round));
    end
    wait_quiet(3000.0, "second copy against the arriving table");

    // A second arriving copy, sent from 8 link cycles before to 5 after the fabric is let take the first, so
    // that its check meets the first in the arriving table, as a write entering the write buffer, in the buffer
    // or in the bank. At the same version (FF) it is drained, one newer (80 after 7F) it is delivered.
    for (int offset = -8; offset < 6; offset++) begin
      for (int newer = 0; newer < 2; newer++) begin
        arriving = forced_tile(own_index_tile(1'b1), 1, newer ? 8'h7F : 8'hFF, 1'b0);
        second = forced_tile(arriving.fields.tile, 1, newer ? 8'h80 : 8'hFF, 1'b0);
        out_ready_hold = 1'b1;
        send_in(arriving);
        for (int k = 0; k < 2000 && !(seen_out_valid && seen_out_cmd[31:0] == arriving.fields.tile); k++) wait_core(1);
        if (offset < 0) begin
          send_in(second);
          wait_link(-offset);
          out_ready_hold = 1'b0;
        end else begin
          out_ready_hold = 1'b0;
          wait_link(offset);
          send_in(second);
        end
        wait_quiet(3000.0, "second arriving copy");
        if (arriving.started_ns == 0.0 || (second.started_ns != 0.0) != newer)
          fail($sformatf("second arriving copy, version %02h after %02h, sent %0d link cycles from the release of the first: first %s, second %s",
                         second.version, arriving.version, offset, arriving.started_ns == 0.0 ? "not delivered" : "delivered",
                         second.started_ns == 0.0 ? "drained" : "delivered"));
      end
    end

    // Clear tiles of one metadata bank both ways, one a cycle each way, so that the two lookups keep the bank
    // busy and the write-backs of both sides pile up in the write buffer. Our next copy of each tile carries
    // version 1.
    bank_tiles.delete();
    for (int i = 0; i < 24; i++) begin
      bank_tiles.push_back(own_bank_tile(1'b1, 2'd2));
      send_in(make_tile(bank_tiles[i], 0));
    end
    wait_link(12);
    for (int i = 0; i < 24; i++) begin
      bank_tiles.push_back(own_bank_tile(1'b0, 2'd2));
      send_out(make_tile(bank_tiles[24 + i], 0));
    end
    wait_quiet(3000.0, "write-backs of one bank");
    foreach (bank_tiles[i]) begin
      again.push_back(make_tile(bank_tiles[i], 0));
      send_out(again[i]);
    end
    wait_quiet(3000.0, "write-backs of one bank, again");
    foreach (again[i])
      if (again[i].fresh || again[i].version != 8'd1)
        fail($sformatf("write-backs of one bank: %s sent again with version %0d fresh %0d",
                       fields_text(again[i].fields), again[i].version, again[i].fresh));

    // the outgoing buffer filled to its last slot: the partner holds its returns, so 128 sectors leave on its
    // sector credit and 128 more wait in the buffer; all go once the returns resume
    partner.tx_stall = 1'b1;
    in_before = sectors_in;
    sent_before = session_sectors_sent;
    for (int i = 0; i < 72; i++) send_out(make_tile(own_index_tile(1'b0), 4));
    for (int k = 0, low = 0; k < 6000 && low < 60; k++) begin
      wait_core(1);
      low = seen_in_ready ? 0 : low + 1;
    end
    note($sformatf("outgoing buffer full: %0d sectors taken, %0d sent", sectors_in - in_before,
                   session_sectors_sent - sent_before));
    if (session_sectors_sent - sent_before != SLOTS || sectors_in - in_before != 2 * SLOTS)
      fail($sformatf("outgoing buffer full: %0d sectors taken and %0d sent with the returns held, expected %0d and %0d",
                     sectors_in - in_before, session_sectors_sent - sent_before, 2 * SLOTS, SLOTS));
    partner.tx_stall = 1'b0;
    wait_quiet(6000.0, "outgoing buffer full");

    // sectors that no command or header lacks are dropped on both edges
    stray_sectors = 3;
    for (int i = 0; i < 3; i++) rx_inject.push_back(make_header(KIND_NONE, 1'b1, 1'b0, 0, 0, 1'b0, 8'd0, '0));
    wait_core(40);
    if (stray_sectors != 0 || rx_inject.size() != 0) fail("bench: stray sectors not all sent");
    traffic(600.0);
    wait_quiet(4000.0, "timing");
    check_idle_registers("timing");
  endtask

  // ------------------------------------------------------------------ status registers

  // core cycles per link cycle, for counts the partner keeps in link cycles
  localparam real CORE_PER_LINK = 0.625 / 0.6779;

  // A tile-credit wait starts when out_live reaches the limit, which may be up to the outgoing latency
  // (6 core and 8 link cycles, 14 core cycles) before the port shows the limit's last header, and ends when
  // the first acknowledgement has crossed and retired, up to 12 core cycles after the port shows it. The
  // registered copy adds a cycle at each end. So each stretch that the partner counts, and each in which the
  // engine came within the ledger's margin of its credit, may add up to TILE_STRETCH_SLACK core cycles. When
  // the bench knows a command is queued, a stretch is no shorter than its sure cycles less TILE_STRETCH_SHORT.
  localparam int TILE_STRETCH_SLACK = 30;
  localparam int TILE_STRETCH_SHORT = 3;
  // On the link side the packer's credit count falls a cycle before its last sector shows at the port and
  // rises some cycles after a return does; the sector_credit_waits run saw up to 11 more a stretch.
  localparam int SECTOR_STRETCH_SLACK = 16;
  localparam int SECTOR_STRETCH_SHORT = 2;


  always @(posedge core_rst_n) if (status != null) status.domain_reset(STATUS_CORE, core_cycles);
  always @(posedge link_rst_n) if (status != null) status.domain_reset(STATUS_LINK, link_cycles);

  function automatic int tile_limit_now();
    int limit;
    limit = out_tile_limit < partner.advertised_tiles ? out_tile_limit : partner.advertised_tiles;
    if (engine_tiles > 0 && limit > engine_tiles) limit = engine_tiles;
    return limit;
  endfunction

  // the oldest outgoing command that the port has not shown was taken at least 12 ns ago
  function automatic bit command_queued();
    foreach (engine.outgoing_unsent[i])
      if (!engine.outgoing_unsent[i].optional) return engine.outgoing_unsent[i].accepted_ns < link_edge_ns - 12.0;
    return 1'b0;
  endfunction

  // a header has left whose sectors have not, and two of them were in the outgoing buffer 16 link cycles ago
  bit adapter_credit_last = 1'b0;

  function automatic bit sector_waiting();
    bit waiting;
    waiting = tx_owner.lacking.size() > 0 && west_sectors_history.size() == 16 &&
              west_sectors_history[0] - sector_base - int'(sectors_launched) >= 2 &&
              tx_held_credits >= 2 && adapter_credit_last;
    adapter_credit_last = tx_held_credits >= 2;
    return waiting;
  endfunction

  always @(posedge link_clk) begin
    #(0.12);
    if (!finished && partner != null) begin
      west_sectors_history.push_back(sectors_in);
      if (west_sectors_history.size() > 16) void'(west_sectors_history.pop_front());
      if (link_running() && partner.is_up())
        partner.ledger.cycle(tile_limit_now(), partner.advertised_slots, command_queued(), sector_waiting());
    end
  end

  function automatic int domain_cycle(logic [7:0] address);
    return address >= 8'h20 ? int'(link_cycles) : int'(core_cycles);
  endfunction

  // a read of a status register against the model, exact where the model's range is one value
  task automatic status_expect(logic [7:0] address, string where, output logic [15:0] data);
    longint first;
    int low;
    int high;
    first = domain_cycle(address);
    ring_read(address, data);
    status.expected(address, first, domain_cycle(address), low, high);
    if (verbose || low != high)
      note($sformatf("%s: %s reads %0d, model %0d to %0d", where, status.name(address), data, low, high));
    if (int'(data) < low || int'(data) > high) begin
      if (low == high) fail($sformatf("%s: %s reads %0d, expected %0d", where, status.name(address), data, low));
      else fail($sformatf("%s: %s reads %0d, expected %0d to %0d", where, status.name(address), data, low, high));
    end
  endtask

  task automatic status_check(logic [7:0] address, string where);
    logic [15:0] data;
    status_expect(address, where, data);
  endtask

  task automatic status_check_all(string where);
    status_check(REG_OUT_LIVE_PEAK, where);
    status_check(REG_ARR_LIVE_PEAK, where);
    status_check(REG_TILE_CREDIT_WAITS, where);
    status_check(REG_CORE_WINDOW, where);
    status_check(REG_SECTOR_CREDIT_WAITS, where);
    status_check(REG_LINK_WINDOW, where);
  endtask

  // a write; a peak loads the live count, which must be stable and known (live)
  task automatic status_write(logic [7:0] address, logic [15:0] data, int live = 0);
    longint first;
    first = domain_cycle(address);
    ring_write(address, data);
    status.written(address, first, domain_cycle(address), live, live);
  endtask

  // the partner withholds acknowledgements until the engine has `limit` tiles unacknowledged at the port
  task automatic fill_to_limit(int limit, string where);
    for (int i = 0; i < 6000 && partner.ledger.tiles_out < limit; i++) wait_core(1);
    if (partner.ledger.tiles_out != limit)
      fail($sformatf("%s: %0d tiles unacknowledged, expected %0d", where, partner.ledger.tiles_out, limit));
  endtask

  function automatic int core_from_link(int link_count);
    return int'($ceil(real'(link_count) * CORE_PER_LINK));
  endfunction

  // bounds on the tile-credit waits of the ledger's counts since it was cleared
  function automatic void tile_wait_bounds(output int low, output int high);
    low = int'($floor(real'(partner.ledger.tile_sure) * CORE_PER_LINK)) - TILE_STRETCH_SHORT * partner.ledger.tile_stretches;
    if (low < 0) low = 0;
    high = core_from_link(partner.ledger.tile_credit_less) +
           TILE_STRETCH_SLACK * (partner.ledger.tile_stretches + partner.ledger.tile_near_stretches);
  endfunction

  function automatic void sector_wait_bounds(output int low, output int high);
    low = partner.ledger.sector_sure - SECTOR_STRETCH_SHORT * partner.ledger.sector_stretches;
    if (low < 0) low = 0;
    high = partner.ledger.sector_credit_less +
           SECTOR_STRETCH_SLACK * (partner.ledger.sector_stretches + partner.ledger.sector_near_stretches);
  endfunction

  function automatic void ledger_note(string where);
    note($sformatf("%s: partner left the engine without a tile credit %0d link cycles (%0d sure) in %0d stretches (%0d near), without a sector credit %0d (%0d sure) in %0d (%0d near)",
                   where, partner.ledger.tile_credit_less, partner.ledger.tile_sure, partner.ledger.tile_stretches,
                   partner.ledger.tile_near_stretches, partner.ledger.sector_credit_less, partner.ledger.sector_sure,
                   partner.ledger.sector_stretches, partner.ledger.sector_near_stretches));
  endfunction

  // outgoing tiles that stay in the outgoing half of the metadata rows
  task automatic send_outgoing(int tiles, int sectors);
    for (int i = 0; i < tiles; i++) send_out(make_tile(boundary_tile(1'b0), sectors));
  endtask

  // arriving tiles held on fab_out: they stay live in the arriving table
  task automatic hold_arriving(int tiles, string where);
    int delivered;
    out_ready_hold = 1'b1;
    delivered = fab_out_tiles;
    for (int i = 0; i < tiles; i++) send_in(make_tile(boundary_tile(1'b1), 0));
    for (int i = 0; i < 4000 && partner.tx_queue.size() > 0; i++) wait_core(1);
    wait_core(200);
    ring_expect(REG_ARR_LIVE, 16'(tiles), {where, ": ARR_LIVE with the arriving tiles held"});
  endtask

  // peaks: each follows its live count up, and a write loads the live count as it stands
  task automatic test_status_peaks();
    int limit;
    status_check_all("after reset");
    limit = tile_limit_now();

    // OUT_LIVE up to 23 with the acknowledgements held, then back to 0
    partner.hold_acks = 1'b1;
    send_outgoing(23, 0);
    fill_to_limit(23, "23 tiles held");
    wait_core(100);
    ring_expect(REG_OUT_LIVE, 16'd23, "OUT_LIVE with 23 tiles held");
    status.live_known(23, 0);
    status_check(REG_OUT_LIVE_PEAK, "23 tiles held");
    partner.hold_acks = 1'b0;
    wait_quiet(4000.0, "23 tiles acknowledged");
    status_check(REG_OUT_LIVE_PEAK, "23 tiles acknowledged");
    status_check(REG_ARR_LIVE_PEAK, "23 tiles acknowledged");

    // a write with traffic stopped loads 0, whatever its data
    status_write(REG_OUT_LIVE_PEAK, 16'h5a5a, 0);
    status_check(REG_OUT_LIVE_PEAK, "after a write with OUT_LIVE 0");

    // a write with 9 tiles held loads 9, and the peak then follows the count up to 14
    partner.hold_acks = 1'b1;
    send_outgoing(9, 1);
    fill_to_limit(9, "9 tiles held");
    wait_core(100);
    status.live_known(9, 0);
    status_check(REG_OUT_LIVE_PEAK, "9 tiles held");
    status_write(REG_OUT_LIVE_PEAK, 16'hffff, 9);
    status_check(REG_OUT_LIVE_PEAK, "a write with 9 tiles held");
    send_outgoing(5, 2);
    fill_to_limit(14, "14 tiles held");
    wait_core(100);
    status.live_known(14, 0);
    status_check(REG_OUT_LIVE_PEAK, "14 tiles held");
    status_write(REG_OUT_LIVE_PEAK, 16'h0000, 14);
    status_check(REG_OUT_LIVE_PEAK, "a write with 14 tiles held");
    partner.hold_acks = 1'b0;
    wait_quiet(4000.0, "14 tiles acknowledged");
    status_check(REG_OUT_LIVE_PEAK, "14 tiles acknowledged");

    // the whole tile credit: the peak stops at the limit
    partner.hold_acks = 1'b1;
    send_outgoing(limit + 4, 0);
    fill_to_limit(limit, "the tile credit spent");
    wait_core(100);
    status.live_known(limit, 0);
    status_check(REG_OUT_LIVE_PEAK, "the tile credit spent");
    partner.hold_acks = 1'b0;
    wait_quiet(6000.0, "the tile credit acknowledged");

    // ARR_LIVE up to 6 with the arriving tiles held on fab_out; a write to OUT_LIVE_PEAK leaves it
    hold_arriving(6, "6 arriving");
    status.live_known(0, 6);
    status_check(REG_ARR_LIVE_PEAK, "6 arriving held");
    status_write(REG_OUT_LIVE_PEAK, 16'h0001, 0);
    status_check(REG_OUT_LIVE_PEAK, "a write with 6 arriving held");
    status_check(REG_ARR_LIVE_PEAK, "a write of OUT_LIVE_PEAK with 6 arriving held");
    status_write(REG_ARR_LIVE_PEAK, 16'h0000, 6);
    status_check(REG_ARR_LIVE_PEAK, "a write with 6 arriving held");
    out_ready_hold = 1'b0;
    wait_quiet(4000.0, "6 arriving delivered");
    status_check(REG_ARR_LIVE_PEAK, "6 arriving delivered");
    status_write(REG_ARR_LIVE_PEAK, 16'h00ff, 0);
    status_check(REG_ARR_LIVE_PEAK, "a write with nothing arriving");
    hold_arriving(3, "3 arriving");
    status.live_known(0, 3);
    status_check(REG_ARR_LIVE_PEAK, "3 arriving held");
    status_check(REG_OUT_LIVE_PEAK, "3 arriving held");

    // A write while the count steps may load the count before or after the step, so only a range holds.
    // The fabric takes the three arriving tiles while the write is under way.
    fork
      status_write(REG_ARR_LIVE_PEAK, 16'h0000, 0);
      begin
        repeat (12) @(posedge ring_clk);
        out_ready_hold = 1'b0;
      end
    join
    status.arr_live_peak.high = 3;
    status_check(REG_ARR_LIVE_PEAK, "a write while the arriving tiles leave");
    wait_quiet(4000.0, "3 arriving delivered");
    status_write(REG_ARR_LIVE_PEAK, 16'h0000, 0);
    status_write(REG_OUT_LIVE_PEAK, 16'h0000, 0);
    status_check(REG_ARR_LIVE_PEAK, "cleared");
    status_check(REG_OUT_LIVE_PEAK, "cleared");
    waits_from_ledger();
    status_check(REG_TILE_CREDIT_WAITS, "peaks done");
    status_check(REG_SECTOR_CREDIT_WAITS, "peaks done");
  endtask

  // the model's wait counts from the partner's ledger, which restarts with each window
  function automatic void waits_from_ledger();
    int low;
    int high;
    tile_wait_bounds(low, high);
    status.waits_set(STATUS_CORE, low > 16'hffff ? 16'hffff : low, high > 16'hffff ? 16'hffff : high);
    sector_wait_bounds(low, high);
    status.waits_set(STATUS_LINK, low > 16'hffff ? 16'hffff : low, high > 16'hffff ? 16'hffff : high);
  endfunction

  task automatic window_write(logic [7:0] address);
    status_write(address, 16'h1234);
    if (address == REG_CORE_WINDOW) partner.ledger.clear_tiles();
    else partner.ledger.clear_sectors();
  endtask

  // Windows. With the partner holding both acknowledgements and sector credits, 16 tiles live at an
  // OUT_TILE_LIMIT of 16 and more commands queued, and sectors owed beyond the 24 credits advertised, both
  // wait conditions hold in every cycle. A window written then steps from 0 to 0xFFFF in 65,535 cycles and
  // its wait count steps with it, one cycle late but from a copy that was already 1, so both read exactly
  // 0xFFFF once it has saturated. They stay so while the waits go on and after the stall ends. A window
  // written with traffic stopped counts again from 0, and its wait count stays 0.
  task automatic test_status_windows();
    status_write(REG_OUT_LIVE_PEAK, 16'h0000, 0);
    status_write(REG_ARR_LIVE_PEAK, 16'h0000, 0);
    ring_write(REG_OUT_TILE_LIMIT, 16'd16);
    out_tile_limit = 16;
    partner.hold_acks = 1'b1;
    partner.hold_credits = 1'b1;
    send_outgoing(30, 4);
    fill_to_limit(16, "both credits held");
    for (int i = 0; i < 4000 && partner.ledger.sectors_out < partner.advertised_slots; i++) wait_core(1);
    wait_core(200);
    status.live_known(16, 0);
    if (partner.ledger.sectors_out != partner.advertised_slots)
      fail($sformatf("windows: %0d sectors outstanding, expected %0d", partner.ledger.sectors_out,
                     partner.advertised_slots));
    window_write(REG_CORE_WINDOW);
    window_write(REG_LINK_WINDOW);
    wait_core(65535 + 1000);
    status.waits_set(STATUS_CORE, 16'hffff, 16'hffff);
    status.waits_set(STATUS_LINK, 16'hffff, 16'hffff);
    status_check_all("saturated with both credits held");

    // a write to a wait count is ignored
    ring_write(REG_TILE_CREDIT_WAITS, 16'h0000);
    ring_write(REG_SECTOR_CREDIT_WAITS, 16'h0000);
    status_check(REG_TILE_CREDIT_WAITS, "a write to TILE_CREDIT_WAITS");
    status_check(REG_SECTOR_CREDIT_WAITS, "a write to SECTOR_CREDIT_WAITS");
    partner.hold_acks = 1'b0;
    partner.hold_credits = 1'b0;
    wait_quiet(6000.0, "windows: credits released");
    ring_write(REG_OUT_TILE_LIMIT, 16'(engine_tiles));
    out_tile_limit = engine_tiles;
    status_check_all("saturated, credits released");

    // a new core window with traffic stopped; the link window stays saturated
    window_write(REG_CORE_WINDOW);
    status.waits_set(STATUS_CORE, 0, 0);
    status_check(REG_TILE_CREDIT_WAITS, "new core window");
    status_check(REG_CORE_WINDOW, "new core window");
    status_check(REG_SECTOR_CREDIT_WAITS, "new core window");
    status_check(REG_LINK_WINDOW, "new core window");
    window_write(REG_LINK_WINDOW);
    status.waits_set(STATUS_LINK, 0, 0);
    wait_core(500);
    status_check_all("new windows, traffic stopped");

    // a short stall of each credit in the new windows counts within the ledger's bounds
    partner.hold_acks = 1'b1;
    partner.hold_credits = 1'b1;
    send_outgoing(engine_tiles + 4, 4);
    wait_core(1500);
    partner.hold_acks = 1'b0;
    partner.hold_credits = 1'b0;
    wait_quiet(8000.0, "new windows: credits released");
    status.peaks_open(engine_tiles, 0);
    ledger_note("new windows");
    waits_from_ledger();
    status_check_all("new windows after a stall");
  endtask

  // Tile-credit waits are counted at the commit (release 1.1, E1): the oldest queued command is held only by the
  // tile limit. Each case starts a window with traffic stopped and compares the count with the partner's ledger.
  task automatic test_tile_credit_waits();
    int limit;
    logic [15:0] data;
    limit = tile_limit_now();

    // the whole credit spent and no command queued: nothing waits
    window_write(REG_CORE_WINDOW);
    partner.hold_acks = 1'b1;
    send_outgoing(limit, 0);
    fill_to_limit(limit, "credit spent, queue empty");
    wait_core(1000);
    partner.hold_acks = 1'b0;
    wait_quiet(6000.0, "credit spent, queue empty");
    status.waits_set(STATUS_CORE, 0, 0);
    status_check(REG_TILE_CREDIT_WAITS, "credit spent, queue empty");

    // six commands queued behind the spent credit for 1,000 cycles
    window_write(REG_CORE_WINDOW);
    partner.hold_acks = 1'b1;
    send_outgoing(limit + 6, 1);
    fill_to_limit(limit, "six commands queued");
    wait_core(1000);
    partner.hold_acks = 1'b0;
    wait_quiet(6000.0, "six commands queued");
    ledger_note("six commands queued");
    waits_from_ledger();
    status_expect(REG_TILE_CREDIT_WAITS, "six commands queued", data);
    if (data < 16'd1000) fail($sformatf("six commands queued for 1,000 cycles: TILE_CREDIT_WAITS %0d", data));

    // A stall shorter than the command queue: two commands wait while the acknowledgements are held for the
    // cycle in which the port shows the credit spent, so the west edge never stops. They are counted.
    window_write(REG_CORE_WINDOW);
    partner.hold_acks = 1'b1;
    send_outgoing(limit + 2, 0);
    fill_to_limit(limit, "short stall");
    partner.hold_acks = 1'b0;
    wait_quiet(6000.0, "short stall");
    ledger_note("short stall");
    waits_from_ledger();
    status_expect(REG_TILE_CREDIT_WAITS, "short stall", data);
    if (data == 16'd0) fail("a stall shorter than the command queue was not counted");

    // OUT_TILE_LIMIT 5 sets the limit
    ring_write(REG_OUT_TILE_LIMIT, 16'd5);
    out_tile_limit = 5;
    window_write(REG_CORE_WINDOW);
    partner.hold_acks = 1'b1;
    send_outgoing(9, 2);
    fill_to_limit(5, "OUT_TILE_LIMIT 5");
    wait_core(700);
    partner.hold_acks = 1'b0;
    wait_quiet(6000.0, "OUT_TILE_LIMIT 5");
    ledger_note("OUT_TILE_LIMIT 5");
    waits_from_ledger();
    status_check(REG_TILE_CREDIT_WAITS, "OUT_TILE_LIMIT 5");
    ring_write(REG_OUT_TILE_LIMIT, 16'(engine_tiles));
    out_tile_limit = engine_tiles;

    // Traffic both ways with the partner's acknowledgements late: bounds only
    window_write(REG_CORE_WINDOW);
    fill_outgoing = 1'b1;
    fill_arriving = 1'b1;
    for (int i = 0; i < 6; i++) begin
      #(300.0);
      partner.hold_acks = 1'b1;
      #(150.0);
      partner.hold_acks = 1'b0;
    end
    fill_outgoing = 1'b0;
    fill_arriving = 1'b0;
    wait_quiet(6000.0, "acknowledgements late");
    ledger_note("acknowledgements late");
    waits_from_ledger();
    status_check(REG_TILE_CREDIT_WAITS, "acknowledgements late");
    status.peaks_open(engine_tiles, engine_tiles);

    // A link reset alone with commands waiting: the core stops running, so the restart is not counted
    window_write(REG_CORE_WINDOW);
    partner.hold_acks = 1'b1;
    send_outgoing(limit + 6, 0);
    fill_to_limit(limit, "link reset while waiting");
    wait_core(500);
    restart_begin();
    @(posedge link_clk);
    #(0.2);
    link_rst_n = 1'b0;
    repeat (30) @(posedge link_clk);
    #(0.25);
    link_rst_n = 1'b1;
    partner.hold_acks = 1'b0;
    restart_end(6000.0, "link reset while waiting");
    wait_quiet(6000.0, "link reset while waiting");
    // 500 cycles at the limit before the reset, and at most the reset bridge's and the session's detection
    // time after it
    status.waits_set(STATUS_CORE, 500 - TILE_STRETCH_SLACK, 500 + 3 * TILE_STRETCH_SLACK + 100);
    status_check(REG_TILE_CREDIT_WAITS, "link reset while waiting");
  endtask

  // A head that the issue check holds back at the tile limit, and whose tile has a live arriving entry, waits
  // under rule 2 and not for a tile credit. With OUT_TILE_LIMIT 1 and that credit held by the partner, the
  // command for an arriving tile that the fabric holds in mid-delivery is never looked up. No cycle counts.
  task automatic test_rule_two_waits();
    rxe_tile arriving;
    rxe_tile held;
    ring_write(REG_OUT_TILE_LIMIT, 16'd1);
    out_tile_limit = 1;
    partner.hold_acks = 1'b1;
    send_outgoing(1, 1);
    fill_to_limit(1, "rule 2 at the tile limit");
    arriving = make_tile(boundary_tile(1'b1), 2);
    out_ready_budget = 1;
    send_in(arriving);
    wait_started(arriving, "rule 2 at the tile limit");
    held = make_tile(arriving.fields.tile, 1);
    send_out(held);
    wait_accepted(held, "rule 2 at the tile limit");
    wait_core(100);
    status.live_known(1, 1);
    window_write(REG_CORE_WINDOW);
    wait_core(600);
    status.waits_set(STATUS_CORE, 0, 0);
    status_check(REG_TILE_CREDIT_WAITS, "rule 2 at the tile limit");
    status_check(REG_CORE_WINDOW, "rule 2 at the tile limit");
    if (held.header_ns != 0.0) fail("rule 2 at the tile limit: the held command's header left");
    out_ready_budget = -1;
    partner.hold_acks = 1'b0;
    wait_quiet(6000.0, "rule 2 at the tile limit");
    if (held.version != arriving.version + 8'd1 || held.fresh)
      fail($sformatf("rule 2 at the tile limit: outgoing version %0d after arriving version %0d", held.version,
                     arriving.version));
    ring_write(REG_OUT_TILE_LIMIT, 16'(engine_tiles));
    out_tile_limit = engine_tiles;
  endtask

  // Sector-credit waits are the packer's own (release 1.1, E4): traffic allowed, a sector owed and ready, and
  // no sector credit, in session UP only.
  task automatic test_sector_credit_waits();
    logic [15:0] data;

    // sectors owed for 1,500 cycles past the credit
    window_write(REG_LINK_WINDOW);
    partner.hold_credits = 1'b1;
    send_outgoing(40, 4);
    for (int i = 0; i < 6000 && partner.ledger.sectors_out < partner.advertised_slots; i++) wait_link(1);
    wait_link(1500);
    partner.hold_credits = 1'b0;
    wait_quiet(6000.0, "sector credits held");
    ledger_note("sector credits held");
    waits_from_ledger();
    status_expect(REG_SECTOR_CREDIT_WAITS, "sector credits held", data);
    if (data < 16'd1500) fail($sformatf("sectors owed for 1,500 cycles: SECTOR_CREDIT_WAITS %0d", data));

    // exactly the credit owed: nothing waits
    window_write(REG_LINK_WINDOW);
    partner.hold_credits = 1'b1;
    send_outgoing(partner.advertised_slots / 4, 4);
    for (int i = 0; i < 6000 && partner.ledger.sectors_out < partner.advertised_slots; i++) wait_link(1);
    wait_link(1000);
    partner.hold_credits = 1'b0;
    wait_quiet(6000.0, "credit used up, nothing owed");
    status.waits_set(STATUS_LINK, 0, 0);
    status_check(REG_SECTOR_CREDIT_WAITS, "credit used up, nothing owed");

    // Session bring-up holds no sector credit, with tiles waiting at the west edge: not counted. The tiles
    // need fewer sectors than the partner advertises, so nothing waits once the session is up.
    window_write(REG_LINK_WINDOW);
    restart_begin();
    send_outgoing(partner.advertised_slots / 4 - 1, 4);
    ring_write(REG_LINK_CTRL, 16'd0);
    #(600.0);
    ring_write(REG_LINK_CTRL, 16'd1);
    restart_end(6000.0, "bring-up");
    wait_quiet(6000.0, "bring-up");
    status.waits_set(STATUS_LINK, 0, 0);
    status_check(REG_SECTOR_CREDIT_WAITS, "session bring-up");

    // the partner late with its sector credits during traffic both ways: bounds only
    window_write(REG_LINK_WINDOW);
    fill_outgoing = 1'b1;
    fill_arriving = 1'b1;
    for (int i = 0; i < 6; i++) begin
      #(300.0);
      partner.hold_credits = 1'b1;
      #(150.0);
      partner.hold_credits = 1'b0;
    end
    fill_outgoing = 1'b0;
    fill_arriving = 1'b0;
    wait_quiet(6000.0, "sector credits late");
    ledger_note("sector credits late");
    waits_from_ledger();
    status_check(REG_SECTOR_CREDIT_WAITS, "sector credits late");
    status_check(REG_LINK_WINDOW, "sector credits late");
  endtask

  // Known values in all six: OUT_LIVE_PEAK at the whole tile credit, which no traffic can pass, ARR_LIVE_PEAK 4,
  // and wait counts above 0 from a stall of each credit
  task automatic status_setup(string where);
    int limit;
    limit = tile_limit_now();
    status_write(REG_OUT_LIVE_PEAK, 16'h0000, 0);
    status_write(REG_ARR_LIVE_PEAK, 16'h0000, 0);
    window_write(REG_CORE_WINDOW);
    window_write(REG_LINK_WINDOW);
    partner.hold_acks = 1'b1;
    send_outgoing(limit + 6, 0);
    fill_to_limit(limit, where);
    wait_core(300);
    partner.hold_acks = 1'b0;
    wait_quiet(8000.0, where);
    partner.hold_credits = 1'b1;
    send_outgoing(40, 4);
    for (int i = 0; i < 6000 && partner.ledger.sectors_out < partner.advertised_slots; i++) wait_link(1);
    wait_link(300);
    partner.hold_credits = 1'b0;
    wait_quiet(8000.0, where);
    hold_arriving(4, where);
    out_ready_hold = 1'b0;
    wait_quiet(4000.0, where);
    status.live_known(limit, 4);
    waits_from_ledger();
  endtask

  // reads after which a value may only have grown: the peaks exact, wait counts at least as before
  task automatic status_read_all(string where, output logic [15:0] values[6]);
    status_expect(REG_OUT_LIVE_PEAK, where, values[0]);
    status_expect(REG_ARR_LIVE_PEAK, where, values[1]);
    status_expect(REG_TILE_CREDIT_WAITS, where, values[2]);
    status_expect(REG_CORE_WINDOW, where, values[3]);
    status_expect(REG_SECTOR_CREDIT_WAITS, where, values[4]);
    status_expect(REG_LINK_WINDOW, where, values[5]);
  endtask

  // outgoing traffic only, so that ARR_LIVE stays 0 and ARR_LIVE_PEAK keeps its value
  task automatic outgoing_traffic_start();
    fill_outgoing = 1'b1;
    #(700.0);
  endtask

  task automatic outgoing_traffic_stop(string where);
    #(500.0);
    fill_outgoing = 1'b0;
    wait_quiet(6000.0, where);
  endtask

  // Each reset alone, in mid-traffic, clears its own domain's registers and leaves the others as they are.
  // After a core or link reset the bench stops the traffic at once, so that its own domain's values are exact.
  task automatic test_status_resets();
    logic [15:0] earlier[6];
    logic [15:0] later[6];
    int limit;
    limit = tile_limit_now();

    // ring reset: nothing clears
    status_setup("setup");
    status_read_all("before the ring reset", earlier);
    if (earlier[2] == 16'd0 || earlier[4] == 16'd0) fail("status setup: a wait count is 0");
    outgoing_traffic_start();
    @(posedge ring_clk);
    #(1.3);
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #(1.7);
    ring_rst_n = 1'b1;
    outgoing_traffic_stop("ring reset");
    waits_from_ledger();
    status_read_all("after the ring reset", later);
    if (later[2] < earlier[2] || later[4] < earlier[4]) fail("a ring reset cleared a wait count");

    // link reset: the link's two clear, the core's stay
    status_read_all("before the link reset", earlier);
    outgoing_traffic_start();
    restart_begin();
    fill_outgoing = 1'b0;
    wait_core(2);
    fabric_queue.delete();
    @(posedge link_clk);
    #(0.2);
    link_rst_n = 1'b0;
    repeat (30) @(posedge link_clk);
    #(0.25);
    link_rst_n = 1'b1;
    partner.ledger.clear_sectors();
    restart_end(6000.0, "link reset");
    wait_quiet(6000.0, "link reset");
    waits_from_ledger();
    status.waits_set(STATUS_CORE, earlier[2], 16'hffff);
    status_read_all("after the link reset", later);
    if (later[4] != 16'd0) fail($sformatf("link reset alone: SECTOR_CREDIT_WAITS %0d", later[4]));

    // core reset: the core's four clear, the link's stay
    status_setup("setup again");
    status_read_all("before the core reset", earlier);
    outgoing_traffic_start();
    restart_begin();
    fill_outgoing = 1'b0;
    wait_core(2);
    fabric_queue.delete();
    @(posedge core_clk);
    #(0.25);
    core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b1;
    partner.ledger.clear_tiles();
    restart_end(6000.0, "core reset");
    wait_quiet(6000.0, "core reset");
    status.waits_set(STATUS_CORE, 0, 0);
    status.waits_set(STATUS_LINK, earlier[4], 16'hffff);
    status_read_all("after the core reset", later);
  endtask

  // A ring access to each new register in the first cycle after a reset ends behaves as one to the old
  // registers of its domain: the same response, with the new register's reset value. A domain's first cycle
  // is the ring's first cycle after its reset port rises, with the port released 1.3 ns after a ring edge.
  task automatic first_access(string reset_name, logic [7:0] address, bit write, output bit error,
                              output logic [15:0] data);
    longint first;
    if (reset_name != "ring") restart_begin();
    @(posedge ring_clk);
    #(1.3);
    case (reset_name)
      "core": core_rst_n = 1'b0;
      "link": link_rst_n = 1'b0;
      default: ring_rst_n = 1'b0;
    endcase
    repeat (8) @(posedge ring_clk);
    #(1.3);
    case (reset_name)
      "core": core_rst_n = 1'b1;
      "link": link_rst_n = 1'b1;
      default: ring_rst_n = 1'b1;
    endcase
    first = domain_cycle(address);
    ring_access(write, address, 16'h00a5, data, error);
    if (write && !error && status.holds(address)) begin
      status.written(address, first, domain_cycle(address), 0, 0);
      if (address == REG_CORE_WINDOW) partner.ledger.clear_tiles();
      if (address == REG_LINK_WINDOW) partner.ledger.clear_sectors();
    end
    if (reset_name != "ring") restart_end(6000.0, {reset_name, " reset for a first access"});
    wait_quiet(4000.0, {reset_name, " reset for a first access"});
  endtask

  task automatic test_status_first_access();
    logic [7:0] new_registers[6];
    string resets[3];
    bit error;
    bit read_error;
    bit write_error;
    bit own;
    logic [15:0] data;
    logic [15:0] old_data;
    new_registers = '{REG_OUT_LIVE_PEAK, REG_ARR_LIVE_PEAK, REG_TILE_CREDIT_WAITS, REG_CORE_WINDOW,
                      REG_SECTOR_CREDIT_WAITS, REG_LINK_WINDOW};
    resets = '{"ring", "core", "link"};
    foreach (resets[r]) begin
      // the old RC counter of each domain, read and written in the same cycle
      first_access(resets[r], resets[r] == "link" ? REG_LINK_RESTARTS : REG_OWNERSHIP_ERRORS, 1'b0, read_error,
                   old_data);
      first_access(resets[r], resets[r] == "link" ? REG_LINK_RESTARTS : REG_OWNERSHIP_ERRORS, 1'b1, write_error,
                   old_data);
      note($sformatf("first cycle after the %s reset: the old register's read error %0d, write error %0d",
                     resets[r], read_error, write_error));
      foreach (new_registers[n]) begin
        // a register of the other fast domain answers as after a ring reset
        own = resets[r] == "ring" || (new_registers[n] >= 8'h20) == (resets[r] == "link");
        first_access(resets[r], new_registers[n], 1'b0, error, data);
        if (error != (own && read_error))
          fail($sformatf("first cycle after the %s reset: a read of %s, error %0d", resets[r],
                         status.name(new_registers[n]), error));
        status_check(new_registers[n], {"after a first read following the ", resets[r], " reset"});
        first_access(resets[r], new_registers[n], 1'b1, error, data);
        if (error != (own && write_error))
          fail($sformatf("first cycle after the %s reset: a write of %s, error %0d", resets[r],
                         status.name(new_registers[n]), error));
        status_check(new_registers[n], {"after a first write following the ", resets[r], " reset"});
      end
    end
    traffic(300.0);
    wait_quiet(4000.0, "first accesses");
  endtask

  // ------------------------------------------------------------------ main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    shift_function = $test$plusargs("shift_function");
    void'($value$plusargs("loop_ns=%f", loop_target_ns));
    mix_arguments();
    random_seed = 64'(seed) * 64'd2654435761 + 64'd17;
    random = new(random_seed);
    engine = new();
    status = new();
    partner = new(random);
    to_partner = new();
    from_partner = new();
    out_owner = new();
    tx_owner = new();
    core_phase_ns = 0.141421356 + 0.0173205 * (seed % 17);
    rx_pool = rx_depth;
    case (test_name)
      "workload": watchdog_ns = 60000.0;
      "tables": watchdog_ns = 80000.0;
      "session": watchdog_ns = 30000.0;
      default: watchdog_ns = 25000.0;
    endcase
    // The status registers' directed tests share one run, since sign-off takes twelve runs at most. Each
    // runs when its own +test= argument is given, in a fixed order, each from a quiet engine.
    foreach (status_order[i]) if ($test$plusargs({"test=", status_order[i]})) status_tests.push_back(status_order[i]);
    foreach (status_tests[i]) begin
      case (status_tests[i])
        "status_windows": begin
          watchdog_ns += 70000.0;
          // few sector credits, so that sectors are owed beyond them behind 16 tiles
          partner.advertised_slots = 24;
        end
        "status_first_access": watchdog_ns += 30000.0;
        default: watchdog_ns += 15000.0;
      endcase
    end
    // further ring cases run after the ring run's own, each when its +test= argument is given
    if (test_name == "ring") foreach (ring_order[i]) if ($test$plusargs({"test=", ring_order[i]})) begin
      ring_tests.push_back(ring_order[i]);
      watchdog_ns += 30000.0;
    end
    // Directed restart cases ride in the resets run after its own cases, each when its +test= argument is given
    foreach (restart_order[i]) if ($test$plusargs({"test=", restart_order[i]})) restart_tests.push_back(restart_order[i]);
    foreach (restart_tests[i]) watchdog_ns += restart_tests[i] == "restart_mid_tile" ? 15000.0 : 25000.0;
    // The acknowledgement cases share the ownership run in the same way.
    foreach (acks_order[i]) if ($test$plusargs({"test=", acks_order[i]})) acks_tests.push_back(acks_order[i]);
    if (test_name == "ownership") watchdog_ns += 10000.0 * acks_tests.size();
    if (mix != "") watchdog_ns += (warmup_cycles + window_cycles) * core_period_ns;
    if (test_name == "backpressure") begin
      partner.advertised_slots = 24;
      partner.advertised_tiles = 10;
    end
    // a tile count with five bits set, below the range's top, so that every bit of the tile limit counts
    if (test_name == "tables") partner.advertised_tiles = 59;
    $display("BENCH test=%s seed=%0d core period %0.4f ns", test_name, seed, core_period_ns);

    if (test_name != "session") start_up(test_name);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "same_tile": test_same_tile();
      "ownership": begin
        test_ownership();
        foreach (acks_tests[i]) begin
          note($sformatf("test %s", acks_tests[i]));
          case (acks_tests[i])
            "acks_ahead": test_acks_ahead();
            "acks_split": test_acks_split();
            default: test_acks_backlog();
          endcase
        end
      end
      "resets": begin
        test_resets();
        foreach (restart_tests[i]) begin
          note($sformatf("test %s", restart_tests[i]));
          if (restart_tests[i] == "restart_mid_tile") test_restart_mid_tile();
          else test_link_reset_in_restart();
        end
      end
      "session": test_session();
      "backpressure": test_backpressure();
      "ring": begin
        test_ring();
        foreach (ring_tests[i]) begin
          note($sformatf("test %s", ring_tests[i]));
          if (ring_tests[i] == "ring_reset_writes") test_ring_reset_writes();
          else test_ring_reset_reads();
        end
      end
      "capture": test_capture();
      "tables": test_tables();
      "timing": test_timing();
      default:
        if (status_tests.size() > 0) begin
          foreach (status_tests[i]) begin
            note($sformatf("test %s", status_tests[i]));
            case (status_tests[i])
              "status_peaks": test_status_peaks();
              "tile_credit_waits": test_tile_credit_waits();
              "rule_two_waits": test_rule_two_waits();
              "sector_credit_waits": test_sector_credit_waits();
              "status_resets": test_status_resets();
              "status_first_access": test_status_first_access();
              default: test_status_windows();
            endcase
          end
        end else fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name != "capture") begin
      if (partner.dropped_beats > 0 && unexpected_restarts == 0 && test_name inside {"workload", "latency", "same_tile", "ownership", "backpressure", "tables", "timing"})
        fail($sformatf("partner dropped %0d beats outside UP", partner.dropped_beats));
      if (engine.sent_tiles == 0 && test_name != "ring" && !arriving_alone) fail("no tile went out");
      $display("BENCH tiles out %0d, tiles delivered %0d, RESENDs %0d, sectors in %0d, sectors out %0d",
               engine.sent_tiles, engine.delivered_tiles, fab_out_resends, sectors_in, sectors_out);
    end
    finish_run();
  end

  initial begin
    #(100.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // progress trace
  always @(fab_out_valid or fab_out_data or fab_out_cmd or d2d_rx_credit) if (verbose && capture_tiles.size() == 2)
    note($sformatf("capture: fab_out_valid %b cmd %016h sector %0d/%0d d2d_rx_credit %b core edge %0.3f link edge %0.3f",
                   fab_out_valid, fab_out_cmd, sector_index(capture_tiles[0], fab_out_data),
                   sector_index(capture_tiles[1], fab_out_data), d2d_rx_credit, core_edge_ns, link_edge_ns));
  always @(posedge dft_trigger) if (verbose) note("trigger");
  session_t partner_state_seen = SESSION_QUIET;

  always @(posedge link_clk) begin
    if (verbose && partner != null) begin
      if (partner.state != partner_state_seen) begin
        note($sformatf("partner session %0d -> %0d", partner_state_seen, partner.state));
        partner_state_seen = partner.state;
      end
      if (d2d_tx_valid) note($sformatf("d2d_tx %016h", d2d_tx_header));
      if (d2d_rx_valid) note($sformatf("d2d_rx %016h", d2d_rx_header));
    end
  end

  always @(posedge core_clk) begin
    if (verbose) begin
      if (fab_in_valid && fab_in_ready) note($sformatf("fab_in %016h", fab_in_cmd));
      if (fab_in_valid && !fab_in_ready) note($sformatf("fab_in offered, not ready %016h", fab_in_cmd));
      if (fab_out_valid && fab_out_ready) note($sformatf("fab_out %016h", fab_out_cmd));
    end
  end

  // model failures surface as they happen
  always @(posedge core_clk) begin
    if (engine != null) if (engine.failures.size() > 0 || partner.failures.size() > 0) collect_model_failures();
  end

endmodule
