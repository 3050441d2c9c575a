// Unit testbench of rxe_flit_pack, rxe_flit_unpack and rxe_link_session: two link sides back to back with
// their queues and buffers; the bench plays both cores. Checks transport, acknowledgement stamps, returns
// in one header after a stall, credits and the session start.
`timescale 1ps/1fs
module flit_link_tb;

  import rxe_pkg::*;

  localparam realtime CORE_HALF = 338.95ps;
  localparam realtime LINK_HALF = 312.5ps;
  localparam int DELAY = 6;
  localparam int ADAPTER_SLOTS = 12;
  localparam int ENTRY_BITS = COUNT_BITS + $bits(tile_header_t);

  logic core_clk [2];
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;

  initial begin
    core_clk[0] = 1'b0;
    core_clk[1] = 1'b0;
  end

  always #(LINK_HALF) link_clk = ~link_clk;
  always #(CORE_HALF) core_clk[0] = ~core_clk[0];

  initial begin
    #(143.9ps);
    forever #(CORE_HALF) core_clk[1] = ~core_clk[1];
  end

  // per side: core-facing signals driven by the bench
  logic               push [2];
  tile_header_t       push_header [2];
  logic               ohq_room [2];
  logic               sector_write [2];
  logic [511:0]       sector_data [2];
  logic [7:0]         out_free [2];
  logic               ahq_valid [2];
  logic [ENTRY_BITS-1:0] ahq_entry [2];
  logic               ahq_pop [2];
  logic               arriving_read [2];
  logic [7:0]         arriving_filled [2];
  logic [511:0]       arriving_data [2];
  logic [7:0]         retired [2];
  logic [7:0]         acks_core [2];

  // link side
  logic               tx_valid [2];
  logic [63:0]        tx_header [2];
  logic [511:0]       tx_payload [2];
  logic               tx_credit [2];
  logic               rx_valid [2];
  logic [63:0]        rx_header [2];
  logic [511:0]       rx_payload [2];
  logic               rx_credit [2];
  session_t           state [2];
  logic [7:0]         acks_link [2];

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic               header_valid;
    tile_header_t       header;
    logic               header_pop;
    logic               header_drain;
    logic [7:0]         sectors_filled;
    logic               sector_read;
    logic               sector_drain;
    logic [511:0]       sector_out;
    logic               arriving_push;
    tile_header_t       arriving_header;
    logic [7:0]         ack_stamp;
    logic               arriving_write;
    logic [511:0]       arriving_sector;
    logic [7:0]         slots_freed;
    logic [7:0]         retired_link;
    logic [2:0]         credits_returned;
    logic               sync_seen;
    logic               sync_heard;
    logic [7:0]         sync_slots;
    logic [7:0]         sync_tiles;
    logic               sync_request;
    logic               sync_request_heard;
    logic               sync_sent;
    logic [7:0]         partner_slots;
    logic [7:0]         partner_tiles;
    logic               link_up;
    logic               quiet_entry;
    logic [7:0]         sector_credits;
    logic               restart_request;
    // the bench's core answers a restart request at once and is ready again a cycle later
    logic               core_stopped = 1'b1;

    always @(posedge link_clk) core_stopped <= restart_request;

    rxe_header_queue #(
      .DEPTH(64),
      .WIDTH($bits(tile_header_t))
    ) u_outgoing_headers (
      .write_clk(core_clk[side]),
      .write_rst_n(core_rst_n),
      .push(push[side]),
      .push_data(push_header[side]),
      .room(ohq_room[side]),
      .read_clk(link_clk),
      .read_rst_n(link_rst_n),
      .head_valid(header_valid),
      .head_data(header),
      .pop(header_pop),
      .drain(header_drain)
    );

    rxe_tile_buffer u_outgoing_buffer (
      .write_clk(core_clk[side]),
      .write_rst_n(core_rst_n),
      .write(sector_write[side]),
      .write_data(sector_data[side]),
      .write_free(out_free[side]),
      .write_read_count(),
      .read_clk(link_clk),
      .read_rst_n(link_rst_n),
      .read(sector_read),
      .skip(3'd0),
      .drain(sector_drain),
      .read_filled(sectors_filled),
      .read_written(),
      .read_data(sector_out)
    );

    rxe_flit_pack #(
      .TILES_IN_FLIGHT(68)
    ) u_pack (
      .clk(link_clk),
      .rst_n(link_rst_n),
      .d2d_tx_valid(tx_valid[side]),
      .d2d_tx_header(tx_header[side]),
      .d2d_tx_payload(tx_payload[side]),
      .d2d_tx_credit(tx_credit[side]),
      .session_state(state[side]),
      .core_ready(1'b1),
      .sync_request(sync_request),
      .sync_request_heard(sync_request_heard),
      .sync_sent(sync_sent),
      .partner_slots(partner_slots),
      .sector_credits(sector_credits),
      .header_valid(header_valid),
      .header(header),
      .header_pop(header_pop),
      .header_drain(header_drain),
      .sectors_filled(sectors_filled),
      .sector_read(sector_read),
      .sector_drain(sector_drain),
      .sector_data(sector_out),
      .credits_returned(credits_returned),
      .slots_freed(slots_freed),
      .arrivals_retired(retired_link)
    );

    rxe_flit_unpack u_unpack (
      .clk(link_clk),
      .rst_n(link_rst_n),
      .d2d_rx_valid(rx_valid[side]),
      .d2d_rx_header(rx_header[side]),
      .d2d_rx_payload(rx_payload[side]),
      .d2d_rx_credit(rx_credit[side]),
      .session_up(state[side] == SESSION_UP),
      .sync_seen(sync_seen),
      .sync_heard(sync_heard),
      .sync_slots(sync_slots),
      .sync_tiles(sync_tiles),
      .header_push(arriving_push),
      .header(arriving_header),
      .header_ack_stamp(ack_stamp),
      .sector_write(arriving_write),
      .sector_data(arriving_sector),
      .credits_returned(credits_returned),
      .acks_received(acks_link[side])
    );

    rxe_link_session u_session (
      .clk(link_clk),
      .rst_n(link_rst_n),
      .core_ready(~core_stopped),
      .restart_ack(core_stopped),
      .enable(1'b1),
      .sync_seen(sync_seen),
      .sync_heard(sync_heard),
      .sync_slots(sync_slots),
      .sync_tiles(sync_tiles),
      .sync_request(sync_request),
      .sync_request_heard(sync_request_heard),
      .sync_sent(sync_sent),
      .state(state[side]),
      .partner_slots(partner_slots),
      .partner_tiles(partner_tiles),
      .link_up(link_up),
      .quiet_entry(quiet_entry),
      .restart_request(restart_request)
    );

    rxe_header_queue #(
      .DEPTH(128),
      .WIDTH(ENTRY_BITS)
    ) u_arriving_headers (
      .write_clk(link_clk),
      .write_rst_n(link_rst_n),
      .push(arriving_push),
      .push_data({ack_stamp, arriving_header}),
      .room(),
      .read_clk(core_clk[side]),
      .read_rst_n(core_rst_n),
      .head_valid(ahq_valid[side]),
      .head_data(ahq_entry[side]),
      .pop(ahq_pop[side]),
      .drain(1'b0)
    );

    rxe_tile_buffer u_arriving_buffer (
      .write_clk(link_clk),
      .write_rst_n(link_rst_n),
      .write(arriving_write),
      .write_data(arriving_sector),
      .write_free(),
      .write_read_count(slots_freed),
      .read_clk(core_clk[side]),
      .read_rst_n(core_rst_n),
      .read(arriving_read[side]),
      .skip(3'd0),
      .drain(1'b0),
      .read_filled(arriving_filled[side]),
      .read_written(),
      .read_data(arriving_data[side])
    );

    rxe_count_crossing #(
      .WIDTH(8)
    ) u_retired_crossing (
      .source_clk(core_clk[side]),
      .source_rst_n(core_rst_n),
      .source_count(retired[side]),
      .dest_clk(link_clk),
      .dest_rst_n(link_rst_n),
      .dest_count(retired_link)
    );

    rxe_count_crossing #(
      .WIDTH(8)
    ) u_acks_crossing (
      .source_clk(link_clk),
      .source_rst_n(link_rst_n),
      .source_count(acks_link[side]),
      .dest_clk(core_clk[side]),
      .dest_rst_n(core_rst_n),
      .dest_count(acks_core[side])
    );
  end

  int errors = 0;

  // adapter: a pipe per direction and a credit pool per sender
  logic pipe_valid [2][DELAY];
  logic [63:0] pipe_header [2][DELAY];
  logic [511:0] pipe_payload [2][DELAY];
  int pool [2];
  bit hold_credit [2];
  int granted [2];
  int beats [2];

  always @(posedge link_clk) begin
    for (int sender = 0; sender < 2; sender++) begin
      int receiver;
      receiver = 1 - sender;
      rx_valid[receiver] <= pipe_valid[sender][DELAY-1];
      rx_header[receiver] <= pipe_header[sender][DELAY-1];
      rx_payload[receiver] <= pipe_payload[sender][DELAY-1];
      for (int stage = DELAY - 1; stage > 0; stage--) begin
        pipe_valid[sender][stage] <= pipe_valid[sender][stage-1];
        pipe_header[sender][stage] <= pipe_header[sender][stage-1];
        pipe_payload[sender][stage] <= pipe_payload[sender][stage-1];
      end
      pipe_valid[sender][0] <= link_rst_n && (tx_valid[sender] === 1'b1);
      pipe_header[sender][0] <= tx_header[sender];
      pipe_payload[sender][0] <= tx_payload[sender];
      if (link_rst_n && tx_valid[sender] === 1'b1) begin
        beats[sender]++;
        if (beats[sender] > granted[sender]) begin
          errors++;
          $error("side %0d sent a beat without an adapter credit", sender);
        end
      end
      // the receiver's d2d_rx_credit frees a slot of the sender's pool
      if (link_rst_n && rx_credit[receiver] === 1'b1) begin
        pool[sender]++;
      end
      if (link_rst_n && !hold_credit[sender] && pool[sender] > 0) begin
        tx_credit[sender] <= 1'b1;
        pool[sender]--;
        granted[sender]++;
      end else begin
        tx_credit[sender] <= 1'b0;
      end
    end
  end

  // received beats in UP: running count of acknowledgements, for the stamps
  int ack_sum [2];
  int stamps_expected [2][$];
  always @(posedge link_clk) begin
    for (int side = 0; side < 2; side++) begin
      if (rx_valid[side] && state[side] == SESSION_UP && rx_header[side][63:62] != KIND_SYNC
          && rx_header[side][63:62] != 2'b11) begin
        ack_sum[side] += int'(rx_header[side][H_ACKS_LSB +: 3]);
        if (rx_header[side][63:62] == KIND_TILE) begin
          stamps_expected[side].push_back(ack_sum[side] % 256);
        end
      end
    end
  end

  // the partner's arriving buffer never holds more than 128 sectors
  int arriving_held [2];
  always @(posedge link_clk) begin
    for (int side = 0; side < 2; side++) begin
      if (g_side[0].arriving_write && side == 0) arriving_held[0]++;
      if (g_side[1].arriving_write && side == 1) arriving_held[1]++;
      if (arriving_held[side] > 128) begin
        errors++;
        $error("side %0d holds %0d arriving sectors", side, arriving_held[side]);
      end
    end
  end

  function automatic logic [511:0] sector(input logic [31:0] tile, input int index);
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = (tile * 32'h9e3779b1) ^ (index << 28) ^ (word << 20);
    end
    return value;
  endfunction

  // sending core: headers and their sectors, in order
  logic [31:0] sent_tiles [2][$];
  logic [2:0]  sent_counts [2][$];
  logic [31:0] sector_tiles [2][$];
  int          sector_index [2][$];
  int          to_send [2];
  int          pushed [2];
  int          next_tile [2];

  // receiving core: takes headers and sectors, then retires the tile
  int          read_percent [2];
  int          retire_hold [2];
  int          tiles_taken [2];
  int          sectors_taken [2];
  int          lacking [2];
  logic        read_applied [2];
  int          pending_retire [2];
  logic [31:0] read_tiles [2][$];
  int          read_index [2][$];
  bit          read_last [2][$];
  logic [31:0] reading_tile [2];
  int          reading_count [2];

  always @(posedge core_clk[0]) core_side(0);
  always @(posedge core_clk[1]) core_side(1);

  task automatic core_side(int side);
    int partner;
    partner = 1 - side;
    if (!core_rst_n) begin
      push[side] <= 1'b0;
      sector_write[side] <= 1'b0;
      retired[side] <= '0;
      return;
    end

    // sending
    push[side] <= 1'b0;
    sector_write[side] <= 1'b0;
    // the tile credit: at most 68 tiles unacknowledged, as the coherence
    // pipeline keeps it
    if (to_send[side] > 0 && ohq_room[side] && out_free[side] > 8'd8 && (8'(pushed[side]) - acks_core[side]) < 8'd66) begin
      logic [2:0] count;
      logic [31:0] tile;
      count = 3'($urandom_range(0, 4));
      tile = {side[0], 31'(next_tile[side])};
      next_tile[side]++;
      to_send[side]--;
      pushed[side]++;
      push[side] <= 1'b1;
      push_header[side] <= '{fresh: 1'b1, version: 8'(next_tile[side]),
                             fields: '{clear_index: 4'd1, sectors: count, mode: 3'd2, tile: tile}};
      sent_tiles[side].push_back(tile);
      sent_counts[side].push_back(count);
      for (int index = 0; index < int'(count); index++) begin
        sector_tiles[side].push_back(tile);
        sector_index[side].push_back(index);
      end
    end
    if (sector_tiles[side].size() != 0 && out_free[side] > 8'd4 && $urandom_range(0, 3) != 0) begin
      sector_write[side] <= 1'b1;
      sector_data[side] <= sector(sector_tiles[side].pop_front(), sector_index[side].pop_front());
    end

    // receiving: data of the read applied at the last edge is valid now
    if (read_applied[side]) begin
      if (arriving_data[side] !== sector(read_tiles[side][0], read_index[side][0])) begin
        errors++;
        $error("side %0d: arriving sector data", side);
      end
      sectors_taken[side]++;
      arriving_held[side]--;
      if (read_last[side][0]) begin
        pending_retire[side]++;
      end
      void'(read_tiles[side].pop_front());
      void'(read_index[side].pop_front());
      void'(read_last[side].pop_front());
    end
    read_applied[side] <= arriving_read[side];
    arriving_read[side] <= 1'b0;
    ahq_pop[side] <= 1'b0;
    if (lacking[side] > 0) begin
      // the filled count leaves out the reads of the last edge and this one
      if (int'(arriving_filled[side]) - int'(read_applied[side]) - int'(arriving_read[side]) > 0
          && $urandom_range(1, 100) <= read_percent[side]) begin
        arriving_read[side] <= 1'b1;
        read_tiles[side].push_back(reading_tile[side]);
        read_index[side].push_back(reading_count[side] - lacking[side]);
        read_last[side].push_back(lacking[side] == 1);
        lacking[side]--;
      end
    end else if (ahq_valid[side] && !ahq_pop[side] && $urandom_range(1, 100) <= read_percent[side]) begin
      tile_header_t seen;
      seen = tile_header_t'(ahq_entry[side][$bits(tile_header_t)-1:0]);
      ahq_pop[side] <= 1'b1;
      tiles_taken[side]++;
      if (sent_tiles[partner].size() == 0 || seen.fields.tile !== sent_tiles[partner][0]
          || seen.fields.sectors !== sent_counts[partner][0]) begin
        errors++;
        $error("side %0d: arriving header %h (%0d sectors) out of order, expected %h (%0d)", side, seen.fields.tile, seen.fields.sectors, (sent_tiles[partner].size() != 0) ? sent_tiles[partner][0] : 0, (sent_counts[partner].size() != 0) ? sent_counts[partner][0] : 0);
      end
      if (stamps_expected[side].size() == 0 || ahq_entry[side][ENTRY_BITS-1 -: 8] !== 8'(stamps_expected[side][0])) begin
        errors++;
        $error("side %0d: acknowledgement stamp %0d, expected %0d", side, ahq_entry[side][ENTRY_BITS-1 -: 8],
               (stamps_expected[side].size() == 0) ? -1 : stamps_expected[side][0]);
      end else begin
        void'(stamps_expected[side].pop_front());
      end
      void'(sent_tiles[partner].pop_front());
      void'(sent_counts[partner].pop_front());
      if (seen.fields.sectors == 3'd0) begin
        pending_retire[side]++;
      end else begin
        lacking[side] = int'(seen.fields.sectors);
        reading_count[side] = int'(seen.fields.sectors);
        reading_tile[side] = seen.fields.tile;
      end
    end
    if (pending_retire[side] > 0 && retire_hold[side] == 0) begin
      retired[side] <= retired[side] + 8'd1;
      pending_retire[side]--;
    end
  endtask

  // the acknowledgement count reaching the core never goes back or jumps:
  // it steps once per link cycle, so at most twice between core edges
  logic [7:0] acks_core_last [2];
  always @(posedge core_clk[0]) begin
    if (core_rst_n && 8'(acks_core[0] - acks_core_last[0]) > 8'd2) begin
      errors++;
      $error("side 0: acknowledgement count went from %0d to %0d", acks_core_last[0], acks_core[0]);
    end
    acks_core_last[0] <= acks_core[0];
  end

  // the most acknowledgements seen in one header
  int most_acks [2];
  always @(posedge link_clk) begin
    for (int side = 0; side < 2; side++) begin
      if (rx_valid[side] && state[side] == SESSION_UP && int'(rx_header[side][H_ACKS_LSB +: 3]) > most_acks[side]) begin
        most_acks[side] = int'(rx_header[side][H_ACKS_LSB +: 3]);
      end
    end
  end

  task automatic wait_quiet(string what);
    int waited;
    waited = 0;
    while ((to_send[0] + to_send[1] + sent_tiles[0].size() + sent_tiles[1].size() + lacking[0] + lacking[1]
            + read_tiles[0].size() + read_tiles[1].size() + pending_retire[0] + pending_retire[1] != 0) && waited < 40000) begin
      @(posedge link_clk);
      waited++;
    end
    repeat (200) @(posedge link_clk);
    if (sent_tiles[0].size() + sent_tiles[1].size() != 0) begin
      errors++;
      $error("%s: %0d and %0d tiles never arrived", what, sent_tiles[0].size(), sent_tiles[1].size());
    end
    if (acks_link[0] != retired[1] || acks_link[1] != retired[0]) begin
      errors++;
      $error("%s: acknowledgements %0d/%0d against retirements %0d/%0d", what, acks_link[0], acks_link[1],
             retired[1], retired[0]);
    end
  endtask

  initial begin
    for (int side = 0; side < 2; side++) begin
      pool[side] = ADAPTER_SLOTS;
      hold_credit[side] = 1'b0;
      granted[side] = 0;
      beats[side] = 0;
      ack_sum[side] = 0;
      arriving_held[side] = 0;
      to_send[side] = 0;
      pushed[side] = 0;
      next_tile[side] = 1;
      read_percent[side] = 100;
      retire_hold[side] = 0;
      tiles_taken[side] = 0;
      sectors_taken[side] = 0;
      lacking[side] = 0;
      read_applied[side] = 1'b0;
      reading_count[side] = 0;
      pending_retire[side] = 0;
      most_acks[side] = 0;
      arriving_read[side] = 1'b0;
      ahq_pop[side] = 1'b0;
      acks_core_last[side] = '0;
      tx_credit[side] = 1'b0;
      rx_valid[side] = 1'b0;
      for (int stage = 0; stage < DELAY; stage++) begin
        pipe_valid[side][stage] = 1'b0;
      end
    end
    repeat (4) @(posedge link_clk);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;

    // sessions come up through the QUIET dwell and the SYNC handshake
    begin
      int waited;
      waited = 0;
      while ((state[0] != SESSION_UP || state[1] != SESSION_UP) && waited < 2000) begin
        @(posedge link_clk);
        waited++;
      end
      if (state[0] != SESSION_UP || state[1] != SESSION_UP) begin
        errors++;
        $error("sessions not UP: %0d %0d", state[0], state[1]);
      end
      if (g_side[0].partner_slots != 8'd128 || g_side[0].partner_tiles != 8'd68) begin
        errors++;
        $error("advertisement %0d %0d", g_side[0].partner_slots, g_side[0].partner_tiles);
      end
    end

    // traffic both ways
    to_send[0] = 400;
    to_send[1] = 400;
    wait_quiet("both ways");

    // slow receiver: sector credits run out and come back
    read_percent[1] = 10;
    to_send[0] = 300;
    wait_quiet("slow receiver");
    read_percent[1] = 100;

    // side 1 returns acknowledgements into a stalled transmitter, then all
    // of them leave in one header
    hold_credit[1] = 1'b1;
    to_send[1] = 40;
    repeat (300) @(posedge link_clk);
    to_send[0] = 6;
    repeat (400) @(posedge link_clk);
    hold_credit[1] = 1'b0;
    wait_quiet("returns after a stall");
    if (most_acks[0] < 5) begin
      errors++;
      $error("no header carried several acknowledgements (at most %0d)", most_acks[0]);
    end

    $display("tiles %0d and %0d, sectors %0d and %0d, most acknowledgements in one header %0d",
             tiles_taken[1], tiles_taken[0], sectors_taken[1], sectors_taken[0], most_acks[0]);
    if (errors == 0) begin
      $display("PASS flit_link_tb");
    end else begin
      $error("FAIL flit_link_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2ms);
    $error("FAIL flit_link_tb: watchdog");
    $finish;
  end

endmodule
