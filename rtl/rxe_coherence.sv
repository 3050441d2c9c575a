// Core coherence pipeline: outgoing lookup, arriving check, retirement and restart.
// Outgoing commands wait in a queue until they commit, five edges after the
// fabric took them, and are replayed from the queue when a rule stalls them.
// Arriving headers allocate their entry at the pop edge and are delivered or
// drained two edges later. Both lookups read the metadata cache through its
// bypass, and both tables retire in order on acknowledgements and completions.
module rxe_coherence #(
  parameter int TILES_IN_FLIGHT = 80
) (
  input  logic clk,
  input  logic rst_n,
  // west commands and snoops, from rxe_fabric_in
  input  logic out_cmd_push,
  input  rxe_pkg::tile_fields_t out_cmd_fields,
  input  logic snoop_valid,
  input  logic [31:0] snoop_tile,
  output logic out_cmd_room,
  output logic west_open,
  input  logic west_idle,
  // outgoing headers
  output logic ohq_push,
  output rxe_pkg::tile_header_t ohq_header,
  input  logic ohq_room,
  // arriving headers
  input  logic ahq_valid,
  input  rxe_pkg::tile_header_t ahq_header,
  input  logic [7:0] ahq_ack_stamp,
  output logic ahq_pop,
  // acknowledgement counts
  input  logic [7:0] acks_received,
  output logic [7:0] arrivals_retired,
  // delivery to rxe_fabric_out
  output logic deliver_push,
  output rxe_pkg::tile_fields_t deliver_fields,
  output logic deliver_drain,
  input  logic deliver_room,
  input  logic deliver_done,
  output logic resend_push,
  output logic [31:0] resend_tile,
  input  logic resend_room,
  input  logic fab_out_busy,
  // session and restart
  input  logic link_up,
  input  logic [7:0] partner_tiles,
  input  logic restart_request,
  output logic core_ready,
  output logic restart_drain,
  output logic restart_ack,
  // core registers, four-phase handshake, request already synchronized
  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic reg_ack,
  output logic [15:0] reg_rdata
);

  import rxe_pkg::*;

  localparam int QUEUE = 12;
  localparam int QUEUE_ROOM = 3;
  localparam int QUEUE_BITS = $clog2(QUEUE + 1);
  localparam int SKID = 4;
  localparam int ENTRY_BITS = 51;
  localparam logic [7:0] TABLE_SIZE = 8'(TILES_IN_FLIGHT);

  typedef logic [ENTRY_BITS-1:0] entry_t;

  typedef enum logic [2:0] {
    STATE_STOP = 3'd0,
    STATE_CLEAR = 3'd1,
    STATE_SWEEP = 3'd2,
    STATE_READY = 3'd3,
    STATE_RUN = 3'd4
  } state_t;

  // metadata index: bank from two parities that every pair of neighbouring
  // address bits reaches, row from an XOR of bytes
  function automatic logic [9:0] fold(input logic [31:0] tile);
    logic [1:0] bank;
    logic [7:0] row;
    bank = 2'b00;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (bit_index % 3 != 1) begin
        bank[0] = bank[0] ^ tile[bit_index];
      end
      if (bit_index % 3 != 0) begin
        bank[1] = bank[1] ^ tile[bit_index];
      end
    end
    row = tile[9:2] ^ tile[17:10] ^ tile[25:18] ^ {2'b00, tile[31:26]};
    return {row, bank};
  endfunction

  function automatic entry_t make_entry(input tile_fields_t fields, input logic [7:0] version);
    return {version, fields, 1'b1};
  endfunction

  // newer in serial arithmetic on 8 bits
  function automatic logic is_newer(input logic [7:0] version, input logic [7:0] reference);
    logic [7:0] distance;
    distance = version - reference;
    return (distance != 8'd0) && !distance[7];
  endfunction

  // restart sequencer
  state_t state;
  state_t state_next;
  logic   running;
  logic   clearing;

  // registers
  logic        west_enable;
  logic [7:0]  out_tile_limit;
  logic [7:0]  tile_limit;
  logic [15:0] ownership_errors;
  logic [15:0] stale_drops;
  logic [15:0] resends;
  logic [15:0] bank_conflicts;
  logic [15:0] snoop_hits;

  // command queue, position 0 oldest
  logic [QUEUE-1:0] queue_valid;
  tile_fields_t     queue_fields [QUEUE];
  logic [9:0]       queue_index [QUEUE];
  logic [QUEUE-1:0] queue_stale;
  logic [QUEUE_BITS-1:0] queue_count;
  logic [QUEUE_BITS-1:0] queue_count_next;
  logic [1:0]       issued;
  logic             waiting;
  logic [7:0]       wait_count;

  // snoop and arriving keys for the queue
  logic             snoop_active;
  logic [31:0]      snoop_key;
  logic [QUEUE-1:0] snoop_queue_match;
  logic             snoop_queue_hit;
  logic             arr_active;
  logic [31:0]      arr_key;
  logic             arr_queue_match;
  logic             accept_active;
  logic [31:0]      accept_key;
  logic [QUEUE_BITS-1:0] accept_position;
  logic [QUEUE-1:0] accept_queue_match;
  logic [QUEUE-1:0] queue_stale_now;

  // outgoing stages
  logic         l1_valid;
  tile_fields_t l1_fields;
  logic [9:0]   l1_index;
  logic         l2_valid;
  tile_fields_t l2_fields;
  logic [9:0]   l2_index;
  logic [7:0]   l2_count;
  logic         l3_valid;
  tile_header_t l3_header;
  entry_t       l3_entry;
  logic [9:0]   l3_index;
  logic         l3_rule_two;
  logic [7:0]   l3_count;

  // outgoing control
  tile_fields_t candidate_fields;
  logic [9:0]   candidate_index;
  logic         issue_ready;
  logic         out_request;
  logic         out_grant;
  logic         commit;
  logic         flush;
  logic [7:0]   in_flight;
  logic [7:0]   acks_seen;
  logic [7:0]   acks_waiting;
  logic [7:0]   retiring;

  // outgoing decision
  logic         out_hit;
  logic [7:0]   out_version;
  tile_header_t out_decided;

  // arriving stages
  logic         arr_request;
  logic         arr_grant;
  logic [9:0]   arr_index;
  logic [7:0]   stamp_distance;
  logic [6:0]   arr_acked;
  logic         out_behind;
  logic         x1_valid;
  tile_header_t x1_header;
  logic         x2_valid;
  tile_header_t x2_header;
  logic         x2_queue_hit;

  // arriving decision
  logic         cached_hit;
  logic [7:0]   cached_version;
  logic         owner_hit;
  logic         reference_valid;
  logic [7:0]   reference_version;
  logic         newer;
  logic         drain_decided;
  logic         x3_valid;
  logic         x3_drain;
  logic         x3_owner_hit;
  logic         x3_reference_valid;
  logic [7:0]   x3_reference_version;

  // delivery skid, position 0 is the head
  logic [SKID-1:0] skid_valid;
  tile_fields_t    skid_fields [SKID];
  logic [SKID-1:0] skid_drain;
  logic [2:0]      skid_count;
  logic            skid_push;
  logic            skid_bypass;
  logic            skid_take;

  // RESEND skid
  logic [1:0]   resend_valid;
  logic [31:0]  resend_tiles [2];
  logic [1:0]   resend_cancel;
  logic         resend_new;
  logic [1:0]   resend_keep;

  // retirement
  logic [7:0]   out_retired;
  logic [7:0]   retired_count;
  logic         retire_ready;
  logic         retire_hold;
  logic         out_retire;
  logic [6:0]   done_pending;
  logic         arr_retire;

  // tracker
  logic         tracker_out_hit;
  logic         tracker_out_retired_valid;
  logic [31:0]  tracker_out_retired_tile;
  logic         tracker_out_retired_stale;
  logic [6:0]   out_live;
  logic         tracker_owner_hit;
  logic         tracker_found;
  logic         tracker_reference_valid;
  logic [7:0]   tracker_reference_version;
  logic         tracker_arr_retired_valid;
  tile_fields_t tracker_arr_retired_fields;
  logic [7:0]   tracker_arr_retired_version;
  logic         tracker_arr_retired_drain;
  logic         tracker_arr_retired_stale;
  logic [31:0]  tracker_arr_head_tile;
  logic [6:0]   arr_live;
  logic         tracker_snoop_hit;

  // metadata cache
  logic         bank_wait;
  logic         bank_waited;
  logic         almost_full;
  logic         sweeping;
  logic         arr_write;
  logic [9:0]   arr_write_index;
  entry_t       arr_write_entry;

  assign running = state == STATE_RUN;
  assign clearing = state == STATE_CLEAR;

  // restart sequencer
  // A link reset returns the arriving counts to zero while ours keep their
  // values, so the link side requests a restart. The core answers from STOP
  // and stays there, draining, until the request falls. A core already past
  // its drain, or waiting in READY, goes back to STOP for it. The clear and
  // sweep that follow outlast the 255 core cycles in which a drained read
  // count crosses back, so the link side sees settled counts before
  // core_ready rises.
  always_comb begin
    state_next = state;
    case (state)
      STATE_STOP: begin
        if (west_idle && !fab_out_busy && !link_up && !restart_request) begin
          state_next = STATE_CLEAR;
        end
      end
      STATE_CLEAR: begin
        state_next = STATE_SWEEP;
      end
      STATE_SWEEP: begin
        if (!sweeping) begin
          state_next = STATE_READY;
        end
      end
      STATE_READY: begin
        if (restart_request) begin
          state_next = STATE_STOP;
        end else if (link_up) begin
          state_next = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (!link_up) begin
          state_next = STATE_STOP;
        end
      end
      default: begin
        state_next = STATE_STOP;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_STOP;
      core_ready <= 1'b0;
      restart_drain <= 1'b1;
      restart_ack <= 1'b0;
      west_open <= 1'b0;
    end else begin
      state <= state_next;
      core_ready <= state_next == STATE_READY || state_next == STATE_RUN;
      restart_drain <= state_next == STATE_STOP || state_next == STATE_CLEAR || state_next == STATE_SWEEP;
      restart_ack <= state_next == STATE_STOP && restart_request;
      west_open <= state_next == STATE_RUN && west_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_limit <= '0;
    end else if (partner_tiles < out_tile_limit && partner_tiles < TABLE_SIZE) begin
      tile_limit <= partner_tiles;
    end else if (out_tile_limit < TABLE_SIZE) begin
      tile_limit <= out_tile_limit;
    end else begin
      tile_limit <= TABLE_SIZE;
    end
  end

  // snoop and arriving keys, compared with the command queue
  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      snoop_active <= 1'b0;
      arr_active <= 1'b0;
      accept_active <= 1'b0;
    end else begin
      snoop_active <= snoop_valid;
      arr_active <= arr_grant;
      accept_active <= out_cmd_push && running;
    end
  end

  always_ff @(posedge clk) begin
    snoop_key <= snoop_tile;
    arr_key <= ahq_header.fields.tile;
    accept_key <= out_cmd_fields.tile;
    accept_position <= queue_count - QUEUE_BITS'(commit);
  end

  always_comb begin
    arr_queue_match = 1'b0;
    for (int position = 0; position < QUEUE; position++) begin
      snoop_queue_match[position] = snoop_active
                                    && queue_valid[position]
                                    && queue_fields[position].tile == snoop_key;
      if (queue_valid[position] && queue_fields[position].tile == arr_key) begin
        arr_queue_match = 1'b1;
      end
      accept_queue_match[position] = accept_active
                                     && queue_valid[position]
                                     && accept_position != QUEUE_BITS'(position)
                                     && queue_fields[position].tile == accept_key;
      queue_stale_now[position] = !accept_queue_match[position]
                                  && (queue_stale[position] || snoop_queue_match[position]);
    end
  end

  // command queue
  assign candidate_fields = queue_fields[issued];
  assign candidate_index = queue_index[issued];
  assign in_flight = 8'(out_live) + 8'(issued) + 8'd1;

  // Acknowledgements already crossed retire one per cycle, so up to three of
  // them free their entries before a command issued now reaches commit. The
  // commit check still guards the limit if the RESEND skid holds one back.
  // The crossed count is registered once more: its Gray decode and compare
  // would otherwise start the bank arbitration path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acks_seen <= '0;
    end else begin
      acks_seen <= acks_received;
    end
  end

  // Retirement may run ahead of the crossed count, up to an arriving header's
  // stamp, so the count is compared serially.
  assign acks_waiting = acks_seen - out_retired;
  assign retiring = acks_waiting[7] ? 8'd0
                  : (acks_waiting > 8'd3) ? 8'd3
                  : acks_waiting;

  assign commit = l3_valid && !l3_rule_two && ohq_room && (8'(out_live) < tile_limit) && running;
  assign flush = l3_valid && !commit;
  assign issue_ready = running
                       && (QUEUE_BITS'(issued) < queue_count)
                       && !waiting
                       && ohq_room
                       && (in_flight <= tile_limit + retiring);
  assign out_request = issue_ready && !flush;

  assign queue_count_next = queue_count
                            + QUEUE_BITS'(out_cmd_push && running)
                            - QUEUE_BITS'(commit);

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      queue_valid <= '0;
      queue_stale <= '0;
      queue_count <= '0;
      out_cmd_room <= 1'b0;
      out_behind <= 1'b0;
    end else begin
      for (int position = 0; position < QUEUE; position++) begin
        if (commit) begin
          if (position < QUEUE - 1) begin
            queue_valid[position] <= queue_valid[position + 1];
            queue_stale[position] <= queue_stale_now[position + 1];
          end else begin
            queue_valid[position] <= 1'b0;
            queue_stale[position] <= 1'b0;
          end
        end else begin
          queue_stale[position] <= queue_stale_now[position];
        end
        if (out_cmd_push && running && QUEUE_BITS'(position) == queue_count - QUEUE_BITS'(commit)) begin
          queue_valid[position] <= 1'b1;
          queue_stale[position] <= 1'b0;
        end
      end
      queue_count <= queue_count_next;
      out_cmd_room <= queue_count_next <= QUEUE_BITS'(QUEUE - QUEUE_ROOM);
      out_behind <= queue_count_next > QUEUE_BITS'(QUEUE / 2);
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < QUEUE; position++) begin
      if (commit && position < QUEUE - 1) begin
        queue_fields[position] <= queue_fields[position + 1];
        queue_index[position] <= queue_index[position + 1];
      end
      if (out_cmd_push && QUEUE_BITS'(position) == queue_count - QUEUE_BITS'(commit)) begin
        queue_fields[position] <= out_cmd_fields;
        queue_index[position] <= fold(out_cmd_fields.tile);
      end
    end
  end

  // issued count and rule 2 wait
  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      issued <= '0;
      waiting <= 1'b0;
    end else begin
      if (flush) begin
        issued <= '0;
      end else begin
        issued <= issued + 2'(out_grant) - 2'(commit);
      end
      if (flush && l3_rule_two) begin
        waiting <= 1'b1;
      end else if (waiting && retired_count != wait_count) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush && l3_rule_two) begin
      wait_count <= l3_count;
    end
  end

  // outgoing stages
  always_ff @(posedge clk) begin
    if (!rst_n || clearing || flush) begin
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
      l3_valid <= 1'b0;
    end else begin
      l1_valid <= out_grant;
      l2_valid <= l1_valid;
      l3_valid <= l2_valid;
    end
  end

  always_ff @(posedge clk) begin
    l1_fields <= candidate_fields;
    l1_index <= candidate_index;
    l2_fields <= l1_fields;
    l2_index <= l1_index;
    l2_count <= retired_count;
    l3_header <= out_decided;
    l3_entry <= make_entry(l2_fields, out_decided.version);
    l3_index <= l2_index;
    l3_rule_two <= tracker_out_hit;
    l3_count <= l2_count;
  end

  // outgoing decision
  always_comb begin
    out_decided.fields = l2_fields;
    out_decided.fresh = !out_hit;
    out_decided.version = out_hit ? out_version + 8'd1 : 8'd0;
  end

  assign ohq_push = commit;
  assign ohq_header = l3_header;

  // arriving issue
  // A header issues without waiting for retirement to reach its stamp. The
  // outgoing entries between the retired count and the stamp, which its own
  // and earlier beats acknowledge, are taken out of its owner search instead.
  assign stamp_distance = ahq_ack_stamp - out_retired;
  assign arr_acked = stamp_distance[7] ? 7'd0
                   : (stamp_distance[6:0] > out_live) ? out_live
                   : stamp_distance[6:0];
  assign arr_index = fold(ahq_header.fields.tile);
  assign arr_request = running
                       && ahq_valid
                       && (arr_live < 7'(TILES_IN_FLIGHT))
                       && (3'(skid_count) + 3'(x1_valid) + 3'(x2_valid) < 3'(SKID));
  assign ahq_pop = arr_grant;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      x1_valid <= 1'b0;
      x2_valid <= 1'b0;
    end else begin
      x1_valid <= arr_grant;
      x2_valid <= x1_valid;
    end
  end

  always_ff @(posedge clk) begin
    x1_header <= ahq_header;
    x2_header <= x1_header;
    x2_queue_hit <= arr_active && arr_queue_match;
  end

  // arriving decision
  assign owner_hit = tracker_owner_hit || x2_queue_hit;

  always_comb begin
    if (tracker_found) begin
      reference_valid = tracker_reference_valid;
      reference_version = tracker_reference_version;
    end else begin
      reference_valid = cached_hit;
      reference_version = cached_version;
    end
  end

  assign newer = x2_header.fresh || !reference_valid || is_newer(x2_header.version, reference_version);
  assign drain_decided = owner_hit || !newer;

  // the decision reaches the entry one edge after the skid
  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      x3_valid <= 1'b0;
    end else begin
      x3_valid <= x2_valid;
    end
  end

  always_ff @(posedge clk) begin
    x3_drain <= drain_decided;
    x3_owner_hit <= owner_hit;
    x3_reference_valid <= drain_decided ? reference_valid : 1'b1;
    x3_reference_version <= drain_decided ? reference_version : x2_header.version;
  end

  // delivery skid
  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      skid_valid <= '0;
      skid_count <= '0;
    end else begin
      for (int position = 0; position < SKID; position++) begin
        if (skid_push) begin
          if (position < SKID - 1) begin
            skid_valid[position] <= skid_valid[position + 1];
          end else begin
            skid_valid[position] <= 1'b0;
          end
        end
        if (skid_take && 3'(position) == skid_count - 3'(skid_push)) begin
          skid_valid[position] <= 1'b1;
        end
      end
      skid_count <= skid_count + 3'(skid_take) - 3'(skid_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < SKID; position++) begin
      if (skid_push && position < SKID - 1) begin
        skid_fields[position] <= skid_fields[position + 1];
        skid_drain[position] <= skid_drain[position + 1];
      end
      if (skid_take && 3'(position) == skid_count - 3'(skid_push)) begin
        skid_fields[position] <= x2_header.fields;
        skid_drain[position] <= drain_decided;
      end
    end
  end

  // A decided header goes straight to the delivery queue when the skid is
  // empty and the queue has room, because a header that rides with its first
  // sector holds that sector's slot until fab_out takes it.
  assign skid_push = skid_valid[0] && deliver_room;
  assign skid_bypass = x2_valid && !skid_valid[0] && deliver_room;
  assign skid_take = x2_valid && !skid_bypass;
  assign deliver_push = skid_push || skid_bypass;
  assign deliver_fields = skid_valid[0] ? skid_fields[0] : x2_header.fields;
  assign deliver_drain = skid_valid[0] ? skid_drain[0] : drain_decided;

  // outgoing retirement and RESEND
  // Retirement stops at the stamp of the arriving header at the head of the
  // queue until that header is searched, however long fab_out holds it back,
  // so the search sees our copies as the acknowledgements of its own and
  // earlier beats leave them. Headers behind it carry larger stamps, and the
  // acknowledgements of later beats cross after the header itself. The stamp
  // counts acknowledgements already received, so retirement runs up to it
  // before their own crossing shows them.
  assign retire_ready = (((acks_waiting != 8'd0) && !acks_waiting[7])
                         || (ahq_valid && (stamp_distance != 8'd0) && !stamp_distance[7]))
                        && (out_live != 7'd0)
                        && (2'(resend_valid[0]) + 2'(resend_valid[1]) + 2'(tracker_out_retired_valid) < 2'd2);
  assign retire_hold = ahq_valid && (stamp_distance == 8'd0);
  assign out_retire = retire_ready && !retire_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_retired <= '0;
    end else if (clearing || state == STATE_SWEEP || state == STATE_READY) begin
      // Tracks the crossed count until the tables run again, so that a count
      // still settling after a core reset is not kept.
      out_retired <= acks_received;
    end else if (out_retire) begin
      out_retired <= out_retired + 8'd1;
    end
  end

  // A command accepted for a tile supersedes the RESENDs still held for it,
  // including one whose entry retired in the cycle of the compare.
  always_comb begin
    for (int position = 0; position < 2; position++) begin
      resend_cancel[position] = accept_active && resend_tiles[position] == accept_key;
    end
  end

  assign resend_push = resend_valid[0] && !resend_cancel[0] && resend_room && !restart_drain;
  assign resend_tile = resend_tiles[0];
  assign resend_new = tracker_out_retired_valid
                      && tracker_out_retired_stale
                      && !(accept_active && tracker_out_retired_tile == accept_key);
  assign resend_keep[0] = resend_valid[0] && !resend_cancel[0] && !resend_push;
  assign resend_keep[1] = resend_valid[1] && !resend_cancel[1];

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      resend_valid <= '0;
    end else begin
      resend_valid[0] <= resend_keep[0] || resend_keep[1] || resend_new;
      resend_valid[1] <= (resend_keep[0] && resend_keep[1])
                         || ((resend_keep[0] || resend_keep[1]) && resend_new);
    end
  end

  always_ff @(posedge clk) begin
    if (!resend_keep[0]) begin
      resend_tiles[0] <= resend_keep[1] ? resend_tiles[1] : tracker_out_retired_tile;
    end
    if (!(resend_keep[0] && resend_keep[1])) begin
      resend_tiles[1] <= tracker_out_retired_tile;
    end
  end

  // arriving retirement and metadata write
  assign arr_retire = (done_pending != 7'd0 || deliver_done) && !almost_full && !clearing;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      done_pending <= '0;
    end else begin
      done_pending <= done_pending + 7'(deliver_done) - 7'(arr_retire);
    end
  end

  assign arr_write = tracker_arr_retired_valid && (tracker_arr_retired_stale || !tracker_arr_retired_drain);
  // the index is folded from the head entry before it is retired
  always_ff @(posedge clk) begin
    if (arr_retire) begin
      arr_write_index <= fold(tracker_arr_head_tile);
    end
  end

  assign arr_write_entry = {tracker_arr_retired_version, tracker_arr_retired_fields, !tracker_arr_retired_stale};

  // The count advances at R1, one edge before the write enters the buffer.
  // Nothing that it releases can read the cache before R2. The link side
  // gets the count of the coming edge, so that its Gray register steps at R1
  // and the acknowledgement leaves a core cycle sooner.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_count <= '0;
    end else if (arr_retire) begin
      retired_count <= retired_count + 8'd1;
    end
  end

  assign arrivals_retired = retired_count + 8'(arr_retire);

  // tables of tiles in flight
  rxe_tracker #(
    .TILES_IN_FLIGHT(TILES_IN_FLIGHT)
  ) u_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clearing),
    .out_key(candidate_fields.tile),
    .out_arriving_hit(tracker_out_hit),
    .out_allocate(commit),
    .out_allocate_tile(l3_header.fields.tile),
    .out_allocate_stale(queue_stale_now[0]),
    .out_retire(out_retire),
    .out_retired_valid(tracker_out_retired_valid),
    .out_retired_tile(tracker_out_retired_tile),
    .out_retired_stale(tracker_out_retired_stale),
    .out_live(out_live),
    .arr_allocate(arr_grant),
    .arr_header(ahq_header),
    .arr_acked(arr_acked),
    .arr_owner_hit(tracker_owner_hit),
    .arr_found(tracker_found),
    .arr_reference_valid(tracker_reference_valid),
    .arr_reference_version(tracker_reference_version),
    .arr_decide(x3_valid),
    .arr_decide_drain(x3_drain),
    .arr_decide_reference_valid(x3_reference_valid),
    .arr_decide_reference_version(x3_reference_version),
    .arr_retire(arr_retire),
    .arr_retired_valid(tracker_arr_retired_valid),
    .arr_retired_fields(tracker_arr_retired_fields),
    .arr_retired_version(tracker_arr_retired_version),
    .arr_retired_drain(tracker_arr_retired_drain),
    .arr_retired_stale(tracker_arr_retired_stale),
    .arr_head_tile(tracker_arr_head_tile),
    .arr_live(arr_live),
    .snoop_search(snoop_valid),
    .snoop_key(snoop_tile),
    .accept_search(out_cmd_push && running),
    .accept_key(out_cmd_fields.tile),
    .snoop_hit(tracker_snoop_hit)
  );

  // metadata cache
  rxe_meta_cache #(
    .ENTRY_BITS(ENTRY_BITS)
  ) u_meta_cache (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clearing),
    .sweep_start(clearing),
    .sweeping(sweeping),
    .out_request(out_request),
    .out_index(candidate_index),
    .out_tile(candidate_fields.tile),
    .out_grant(out_grant),
    .arr_request(arr_request),
    .out_behind(out_behind),
    .arr_index(arr_index),
    .arr_tile(ahq_header.fields.tile),
    .arr_grant(arr_grant),
    .bank_wait(bank_wait),
    .out_hit(out_hit),
    .out_version(out_version),
    .arr_hit(cached_hit),
    .arr_version(cached_version),
    .out_write(commit),
    .out_write_index(l3_index),
    .out_write_entry(l3_entry),
    .arr_write(arr_write),
    .arr_write_index(arr_write_index),
    .arr_write_entry(arr_write_entry),
    .almost_full(almost_full)
  );

  // counted a cycle late: the snoop hits from the queue compare and the
  // table match bits, and a lookup refused its bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_queue_hit <= 1'b0;
      bank_waited <= 1'b0;
    end else begin
      snoop_queue_hit <= |snoop_queue_match;
      bank_waited <= bank_wait;
    end
  end

  // core registers
  function automatic logic [15:0] saturate(input logic [15:0] count, input logic step);
    if (step && count != 16'hffff) begin
      return count + 16'd1;
    end
    return count;
  endfunction

  logic register_access;
  logic register_write;
  logic [15:0] register_value;

  // release 1.1 status: live-count peaks, and the tile-credit wait counted over a window of core cycles
  logic [6:0]  out_live_peak;
  logic [6:0]  arr_live_peak;
  logic [1:0]  head_searched;
  logic        head_rule_two;
  logic        tile_credit_wait;
  logic        tile_credit_waited;
  logic [15:0] tile_credit_waits;
  logic [15:0] core_window;

  assign register_access = reg_req && !reg_ack;
  assign register_write = register_access && reg_write;

  always_comb begin
    case (reg_addr)
      REG_CORE_CTRL: register_value = {15'd0, west_enable};
      REG_OUT_TILE_LIMIT: register_value = {8'd0, out_tile_limit};
      REG_CORE_STATUS: register_value = {13'd0, link_up, !running && state != STATE_READY, running};
      REG_OUT_LIVE: register_value = {9'd0, out_live};
      REG_ARR_LIVE: register_value = {9'd0, arr_live};
      REG_OWNERSHIP_ERRORS: register_value = ownership_errors;
      REG_STALE_DROPS: register_value = stale_drops;
      REG_RESENDS: register_value = resends;
      REG_BANK_CONFLICTS: register_value = bank_conflicts;
      REG_SNOOP_HITS: register_value = snoop_hits;
      REG_OUT_LIVE_PEAK: register_value = {9'd0, out_live_peak};
      REG_ARR_LIVE_PEAK: register_value = {9'd0, arr_live_peak};
      REG_TILE_CREDIT_WAITS: register_value = tile_credit_waits;
      REG_CORE_WINDOW: register_value = core_window;
      default: register_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else if (register_access) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (register_access) begin
      reg_rdata <= register_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_enable <= 1'b1;
      out_tile_limit <= TABLE_SIZE;
    end else if (register_write) begin
      if (reg_addr == REG_CORE_CTRL) begin
        west_enable <= reg_wdata[0];
      end
      if (reg_addr == REG_OUT_TILE_LIMIT) begin
        out_tile_limit <= reg_wdata[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (register_write && reg_addr == REG_OWNERSHIP_ERRORS)) begin
      ownership_errors <= '0;
    end else begin
      ownership_errors <= saturate(ownership_errors, x3_valid && x3_owner_hit);
    end
    if (!rst_n || (register_write && reg_addr == REG_STALE_DROPS)) begin
      stale_drops <= '0;
    end else begin
      stale_drops <= saturate(stale_drops, x3_valid && x3_drain && !x3_owner_hit);
    end
    if (!rst_n || (register_write && reg_addr == REG_RESENDS)) begin
      resends <= '0;
    end else begin
      resends <= saturate(resends, resend_push);
    end
    if (!rst_n || (register_write && reg_addr == REG_BANK_CONFLICTS)) begin
      bank_conflicts <= '0;
    end else begin
      bank_conflicts <= saturate(bank_conflicts, bank_waited);
    end
    if (!rst_n || (register_write && reg_addr == REG_SNOOP_HITS)) begin
      snoop_hits <= '0;
    end else begin
      snoop_hits <= saturate(snoop_hits, snoop_queue_hit || tracker_snoop_hit);
    end
  end

  // Peaks: a write loads the live count as it stands, whatever the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_live_peak <= '0;
      arr_live_peak <= '0;
    end else begin
      if ((register_write && reg_addr == REG_OUT_LIVE_PEAK) || out_live > out_live_peak) begin
        out_live_peak <= out_live;
      end
      if ((register_write && reg_addr == REG_ARR_LIVE_PEAK) || arr_live > arr_live_peak) begin
        arr_live_peak <= arr_live;
      end
    end
  end

  // At the tile limit the issue check keeps the head out of the lookup, so its rule 2 hit is never found
  // there. The outgoing search still runs on the head in every cycle with nothing issued, and the head cannot
  // commit for the two edges that its result takes, so that result tells whether the head waits under rule 2.
  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      head_searched <= '0;
    end else begin
      head_searched <= {head_searched[0], issued == 2'd0 && queue_count != '0};
    end
  end

  assign head_rule_two = head_searched[1] && tracker_out_hit;

  // Tile-credit wait: while the core runs, the oldest queued command could commit in every other respect (no
  // rule 2 wait pending, found at commit or found by the search of a held-back head, room in the outgoing
  // header queue) and the live outgoing entries have reached the tile limit. Counted a cycle late from a
  // registered copy.
  assign tile_credit_wait = running
                            && queue_count != '0
                            && !waiting
                            && !(l3_valid && l3_rule_two)
                            && !head_rule_two
                            && ohq_room
                            && !(8'(out_live) < tile_limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_credit_waited <= 1'b0;
    end else begin
      tile_credit_waited <= tile_credit_wait;
    end
  end

  // The window counts core cycles from reset or its last write and stops at 0xFFFF; the wait count stops with it
  always_ff @(posedge clk) begin
    if (!rst_n || (register_write && reg_addr == REG_CORE_WINDOW)) begin
      core_window <= '0;
      tile_credit_waits <= '0;
    end else if (core_window != 16'hffff) begin
      core_window <= core_window + 16'd1;
      tile_credit_waits <= tile_credit_waits + 16'(tile_credit_waited);
    end
  end

endmodule
