// West output edge. Arriving tiles wait in the delivery queue and RESENDs in
// their own queue. A tile starts only when all its sectors are in the
// arriving tile buffer, and its command may then run ahead of the sectors
// still owed to earlier tiles. Sectors are read one per cycle into the
// fab_out register or a two-entry skid behind it, so the SRAM is read from
// registers while fab_out moves one sector per cycle under fab_out_ready.
module rxe_fabric_out (
  input  logic                  clk,
  input  logic                  rst_n,
  // west edge
  output logic                  fab_out_valid,
  input  logic                  fab_out_ready,
  output logic [63:0]           fab_out_cmd,
  output logic [511:0]          fab_out_data,
  // coherence pipeline
  input  logic                  deliver_push,
  input  rxe_pkg::tile_fields_t deliver_fields,
  input  logic                  deliver_drain,
  output logic                  deliver_room,
  output logic                  deliver_done,
  input  logic                  resend_push,
  input  logic [31:0]           resend_tile,
  output logic                  resend_room,
  output logic                  fab_out_busy,
  input  logic                  restart_drain,
  input  logic                  link_up,
  // commands accepted on fab_in
  input  logic                  command_push,
  input  logic [31:0]           command_tile,
  // arriving tile buffer, read side
  input  logic [7:0]            buffer_written,
  output logic                  buffer_read,
  output logic [2:0]            buffer_skip,
  output logic                  buffer_drain,
  input  logic [511:0]          buffer_data
);

  import rxe_pkg::*;

  localparam int DELIVERY_BITS = TILE_FIELD_BITS + 1;
  localparam int PROGRESS = 4;
  localparam logic [2:0] ATTACH_LIMIT = 3'd4;
  localparam logic [4:0] DONE_LIMIT = 5'd8;
  localparam int RESENDS = 4;
  localparam logic [2:0] RESEND_ROOM = 3'(RESENDS - 2);

  // queues
  logic                     delivery_valid;
  logic [DELIVERY_BITS-1:0] delivery_head;
  logic                     delivery_pop;
  tile_fields_t             head_fields;
  logic                     head_drain;
  logic [2:0]               head_sectors;
  logic                     resend_valid;
  logic [31:0]              resend_head;
  logic                     resend_pop;
  logic [31:0]              resend_tiles [RESENDS];
  logic [RESENDS-1:0]       resend_dropped;
  logic [1:0]               resend_write;
  logic [1:0]               resend_read;
  logic [2:0]               resend_used;
  logic [2:0]               resend_used_pushed;
  logic                     resend_head_dropped;
  logic                     resend_skip;

  // tiles in progress
  logic [2:0]  progress_left [PROGRESS];
  logic [2:0]  progress_dones [PROGRESS];
  logic [1:0]  progress_head;
  logic [1:0]  progress_tail;
  logic [1:0]  progress_last;
  logic [2:0]  progress_count;
  logic        progress_empty;
  logic        head_last;
  logic        head_done_now;
  logic        push_tile;
  logic        clear_to_item;
  logic        clear_room;

  // buffered sectors
  logic [7:0]  written_last;
  logic [7:0]  claimable;
  logic [7:0]  claimed;
  logic        head_buffered;

  // issue
  logic [2:0]  occupancy;
  logic        can_issue;
  logic        head_tile;
  logic        tile_ok;
  logic        resend_ok;
  logic        send_tile;
  logic        send_sectored;
  logic        send_clear;
  logic        send_resend;
  logic        resend_turn;
  logic        take_sector;
  logic        pipeline_empty;
  logic        drain_tile;
  logic        single_done;
  logic        clear_done;
  logic [2:0]  issue_done;

  // landing, skid and output
  logic         landing_valid;
  logic         landing_tile;
  logic         landing_resend;
  logic         landing_sector;
  tile_fields_t landing_fields;
  logic [31:0]  landing_resend_tile;
  logic [63:0]  landing_command;
  logic         landing_dropped;
  logic         landing_superseded;
  logic [1:0]   skid_superseded;
  logic [2:0]   landing_done;
  logic [1:0]   skid_count;
  logic         skid_read;
  logic         skid_write;
  logic         skid_taken;
  logic [63:0]  skid_command [2];
  logic [511:0] skid_data [2];
  logic [2:0]   skid_done [2];
  logic [2:0]   out_done;
  logic         out_move;
  logic         accepted;
  logic         from_skid;

  // completions
  logic [2:0]   done_seen;
  logic         drain_seen;
  logic [4:0]   done_pending;
  logic [4:0]   done_total;

  rxe_fifo #(
    .DEPTH(8),
    .WIDTH(DELIVERY_BITS),
    .MARGIN(2)
  ) u_delivery_queue (
    .clk(clk),
    .rst_n(rst_n),
    .clear(restart_drain),
    .push(deliver_push),
    .push_data({deliver_drain, deliver_fields}),
    .room(deliver_room),
    .head_valid(delivery_valid),
    .head_data(delivery_head),
    .pop(delivery_pop)
  );

  // RESEND queue
  // A command accepted on fab_in for a tile answers every RESEND for that
  // tile not yet offered on fab_out, so such entries are marked and later
  // popped without a transfer. The push of the same cycle is compared too,
  // because the coherence side compares only from the next cycle on.
  assign resend_used_pushed = resend_used + 3'(resend_push);

  always_ff @(posedge clk) begin
    if (!rst_n || restart_drain) begin
      resend_write <= '0;
      resend_read <= '0;
      resend_used <= '0;
      resend_room <= 1'b0;
    end else begin
      resend_write <= resend_write + 2'(resend_push);
      resend_read <= resend_read + 2'(resend_pop);
      resend_used <= resend_used_pushed - 3'(resend_pop);
      resend_room <= resend_pop ? (resend_used_pushed <= RESEND_ROOM + 3'd1) : (resend_used_pushed <= RESEND_ROOM);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RESENDS; entry++) begin
      if (resend_push && resend_write == 2'(entry)) begin
        resend_tiles[entry] <= resend_tile;
        resend_dropped[entry] <= command_push && resend_tile == command_tile;
      end else if (command_push && resend_tiles[entry] == command_tile) begin
        resend_dropped[entry] <= 1'b1;
      end
    end
  end

  assign resend_valid = resend_used != 3'd0;
  assign resend_head = resend_tiles[resend_read];
  assign resend_head_dropped = resend_dropped[resend_read];

  assign head_drain = delivery_head[DELIVERY_BITS-1];
  assign head_fields = tile_fields_t'(delivery_head[TILE_FIELD_BITS-1:0]);
  assign head_sectors = head_fields.sectors;

  // issue
  // The fab_out register and the skid hold three transfers. A read issued
  // now lands two edges on, and neither edge is known to move the fab_out
  // register, so a transfer is issued only while at most two are held or
  // landing.
  assign occupancy = 3'(fab_out_valid) + 3'(skid_count) + 3'(landing_valid);
  assign can_issue = (occupancy <= 3'd2) & (done_pending < DONE_LIMIT);

  // A command may run ahead of its sectors, as the ownership rule lets it,
  // but only once all its own sectors are in the buffer.
  assign progress_empty = progress_count == 3'd0;
  assign progress_last = progress_tail - 2'd1;
  assign head_last = progress_left[progress_head] == 3'd1;
  assign head_done_now = can_issue & ~progress_empty & head_last;
  assign head_buffered = claimable >= 8'(head_sectors);

  // Nothing new starts once link_up falls. A link reset restarts the
  // buffer's write count, and the count is invalid until the restart drain,
  // but it reaches this logic a cycle after link_up has fallen.
  assign head_tile = delivery_valid & ~head_drain & ~restart_drain & link_up;

  // A clear tile completes with the last sector of the tile before it, or
  // at once when no tile is in progress, so completions stay in delivery
  // order.
  assign clear_to_item = progress_empty | ((progress_count == 3'd1) & head_done_now);
  assign clear_room = clear_to_item | (progress_dones[progress_last] != ATTACH_LIMIT);

  assign tile_ok = can_issue & head_tile
                 & ((head_sectors == 3'd0) ? clear_room : (head_buffered & (progress_count != 3'(PROGRESS))));
  assign resend_ok = can_issue & resend_valid & ~resend_head_dropped & ~restart_drain & link_up;
  assign send_tile = tile_ok & ~(resend_ok & resend_turn);
  assign send_resend = resend_ok & ~send_tile;
  assign send_sectored = send_tile & (head_sectors != 3'd0);
  assign send_clear = send_tile & (head_sectors == 3'd0);
  assign take_sector = can_issue & (~progress_empty | send_sectored);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_turn <= 1'b0;
    end else if (tile_ok & resend_ok) begin
      resend_turn <= ~resend_turn;
    end
  end

  // Drained tiles wait for an empty pipeline, so their completion follows
  // every earlier one.
  assign pipeline_empty = progress_empty & ~landing_valid & (skid_count == 2'd0) & ~fab_out_valid;
  assign drain_tile = delivery_valid & head_drain & ~restart_drain & link_up & pipeline_empty
                    & head_buffered & (done_pending < DONE_LIMIT);

  assign delivery_pop = send_tile | drain_tile;
  assign resend_skip = resend_valid & resend_head_dropped;
  assign resend_pop = send_resend | resend_skip;

  assign single_done = send_sectored & progress_empty & (head_sectors == 3'd1);
  assign clear_done = send_clear & clear_to_item;
  assign issue_done = (head_done_now ? progress_dones[progress_head] : 3'd0) + 3'(single_done) + 3'(clear_done);

  // tiles in progress
  // A new tile with sectors joins the queue unless its only sector goes now.
  // Each entry counts the completions due with its last sector.
  assign push_tile = send_sectored & ~(progress_empty & (head_sectors == 3'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      progress_head <= '0;
      progress_tail <= '0;
      progress_count <= '0;
    end else begin
      progress_head <= progress_head + 2'(head_done_now);
      progress_tail <= progress_tail + 2'(push_tile);
      progress_count <= progress_count + 3'(push_tile) - 3'(head_done_now);
    end
  end

  always_ff @(posedge clk) begin
    if (push_tile) begin
      progress_left[progress_tail] <= progress_empty ? head_sectors - 3'd1 : head_sectors;
      progress_dones[progress_tail] <= 3'd1;
    end
    if (can_issue & ~progress_empty & ~head_last) begin
      progress_left[progress_head] <= progress_left[progress_head] - 3'd1;
    end
    if (send_clear & ~clear_to_item) begin
      progress_dones[progress_last] <= progress_dones[progress_last] + 3'd1;
    end
  end

  // buffered sectors not yet claimed by an issued command
  // New sectors are counted from the registered write count. The restart
  // drain moves the read count to that same value, and the count starts
  // again from zero.
  assign claimed = (send_sectored | drain_tile) ? 8'(head_sectors) : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_last <= '0;
      claimable <= '0;
    end else begin
      written_last <= buffer_written;
      if (restart_drain) begin
        claimable <= '0;
      end else begin
        claimable <= claimable + (buffer_written - written_last) - claimed;
      end
    end
  end

  // arriving tile buffer
  assign buffer_read = take_sector;
  assign buffer_skip = drain_tile ? head_sectors : 3'd0;
  assign buffer_drain = restart_drain & progress_empty;

  // landing
  // The command word is put together after the landing register, so the
  // issue decision drives a few flags rather than every bit of the word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_valid <= 1'b0;
      landing_tile <= 1'b0;
      landing_resend <= 1'b0;
      landing_sector <= 1'b0;
      landing_done <= '0;
    end else begin
      landing_valid <= take_sector | send_tile | send_resend;
      landing_tile <= send_tile;
      landing_resend <= send_resend;
      landing_sector <= take_sector;
      landing_done <= issue_done;
    end
  end

  always_ff @(posedge clk) begin
    landing_dropped <= command_push && resend_head == command_tile;
  end

  always_ff @(posedge clk) begin
    landing_fields <= head_fields;
    landing_resend_tile <= resend_head;
  end

  // A RESEND in the landing register or the skid that a command of this
  // cycle answers leaves its transfer empty of a command. One already in the
  // fab_out register stays, because an offer is never withdrawn.
  assign landing_superseded = command_push && landing_resend_tile == command_tile;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      skid_superseded[entry] = command_push
                               && skid_command[entry][C_COMMAND_VALID]
                               && skid_command[entry][C_OPCODE_LSB +: 2] == OP_RESEND
                               && skid_command[entry][F_TILE_LSB +: TILE_BITS] == command_tile;
    end
  end

  always_comb begin
    landing_command = '0;
    landing_command[C_SECTOR_VALID] = landing_sector;
    if (landing_tile) begin
      landing_command[C_COMMAND_VALID] = 1'b1;
      landing_command[C_OPCODE_LSB +: 2] = OP_TILE;
      landing_command[TILE_FIELD_BITS-1:0] = landing_fields;
    end else if (landing_resend && !landing_dropped && !landing_superseded) begin
      landing_command[C_COMMAND_VALID] = 1'b1;
      landing_command[C_OPCODE_LSB +: 2] = OP_RESEND;
      landing_command[F_TILE_LSB +: TILE_BITS] = landing_resend_tile;
    end
  end

  // fab_out register and skid
  // Every landing is written into the skid ring at a slot chosen from
  // registers, and the fab_out register takes the oldest unread entry, or
  // the landing itself when the ring is empty. fab_out_ready then moves only
  // the ring pointers and the fab_out register. It moves them directly,
  // because with ready seen a cycle later the fabric would take the same
  // transfer twice.
  assign out_move = ~fab_out_valid | fab_out_ready;
  assign accepted = fab_out_valid & fab_out_ready;
  assign from_skid = skid_count != 2'd0;
  assign skid_write = (skid_count == 2'd1) ? ~skid_read : skid_read;
  assign skid_taken = out_move & (from_skid | landing_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_out_valid <= 1'b0;
      fab_out_cmd <= '0;
      out_done <= '0;
    end else if (out_move) begin
      fab_out_valid <= from_skid | landing_valid;
      fab_out_cmd <= from_skid ? skid_command_kept(skid_read) : landing_command;
      out_done <= from_skid ? skid_done[skid_read] : landing_done;
    end
  end

  // Every output is 0 in reset, the sector too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_out_data <= '0;
    end else if (out_move) begin
      fab_out_data <= from_skid ? skid_data[skid_read] : buffer_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(landing_valid) - 2'(skid_taken);
      skid_read <= skid_read ^ skid_taken;
    end
  end

  function automatic logic [63:0] skid_command_kept(input logic entry);
    logic [63:0] word;
    word = skid_command[entry];
    if (skid_superseded[entry]) begin
      word = '0;
      word[C_SECTOR_VALID] = skid_command[entry][C_SECTOR_VALID];
    end
    return word;
  endfunction

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (landing_valid && skid_write == 1'(entry)) begin
        skid_command[entry] <= landing_command;
      end else begin
        skid_command[entry] <= skid_command_kept(1'(entry));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (landing_valid) begin
      skid_data[skid_write] <= buffer_data;
      skid_done[skid_write] <= landing_done;
    end
  end

  // completions, one pulse per tile in delivery order
  // Completions taken by the fabric and drains are registered before they
  // are added, to keep fab_out_ready and the issue decision off the adder.
  // The pulse is formed from those registers, a cycle ahead of the count.
  assign done_total = done_pending + 5'(done_seen) + 5'(drain_seen);
  assign deliver_done = done_total != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= '0;
      drain_seen <= 1'b0;
      done_pending <= '0;
    end else begin
      done_seen <= accepted ? out_done : 3'd0;
      drain_seen <= drain_tile;
      done_pending <= done_total - 5'(deliver_done);
    end
  end

  assign fab_out_busy = ~progress_empty | landing_valid | (skid_count != 2'd0) | fab_out_valid
                      | (done_seen != 3'd0) | drain_seen | (done_pending != 5'd0);

endmodule
