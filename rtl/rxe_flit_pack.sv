// Link transmit edge. Each beat spends one adapter credit and carries the
// header at the head of the outgoing queue and a sector for the oldest sent
// header still lacking one, while the partner has sector credit.
// Acknowledgements and freed arriving slots ride in the count fields of every
// beat, or in a NONE beat when nothing else waits. Outside UP only SYNC beats
// leave, and the outgoing queue and buffer are emptied as they fill.
module rxe_flit_pack #(
  parameter int TILES_IN_FLIGHT = 80
) (
  input  logic                  clk,
  input  logic                  rst_n,
  // east edge
  output logic                  d2d_tx_valid,
  output logic [63:0]           d2d_tx_header,
  output logic [511:0]          d2d_tx_payload,
  input  logic                  d2d_tx_credit,
  // session
  input  rxe_pkg::session_t     session_state,
  input  logic                  core_ready,
  input  logic                  sync_request,
  input  logic                  sync_request_heard,
  output logic                  sync_sent,
  input  logic [7:0]            partner_slots,
  output logic [7:0]            sector_credits,
  // outgoing header queue, read side
  input  logic                  header_valid,
  input  rxe_pkg::tile_header_t header,
  output logic                  header_pop,
  output logic                  header_drain,
  // outgoing tile buffer, read side
  input  logic [7:0]            sectors_filled,
  output logic                  sector_read,
  output logic                  sector_drain,
  input  logic [511:0]          sector_data,
  // returns
  input  logic [2:0]            credits_returned,
  input  logic [7:0]            slots_freed,
  input  logic [7:0]            arrivals_retired,
  // traffic may go, a sector is owed and ready, and no sector credit is held
  output logic                  sector_credit_wait
);

  import rxe_pkg::*;

  localparam logic [7:0] RETURN_MAX = 8'd7;

  logic         credit_seen;
  logic [7:0]   adapter_credits;
  logic         up;
  logic         was_up;
  logic         settled;
  logic         can_send;
  logic         send_sync;
  logic         traffic_ok;
  logic         take_header;
  logic [9:0]   owed;
  logic [9:0]   owed_with;
  logic         take_sector;
  logic         sector_owed;
  logic         sector_ready;
  logic         read_last;
  logic [7:0]   ack_backlog;
  logic [7:0]   credit_backlog;
  logic [7:0]   ack_waiting;
  logic [7:0]   credit_waiting;
  logic [2:0]   acks_now;
  logic [2:0]   credits_now;
  logic [2:0]   acks_sent;
  logic [2:0]   credits_sent;
  logic         send_traffic;
  logic         beat;
  logic [7:0]   retired_last;
  logic [7:0]   freed_last;
  logic [1:0]   ack_step;
  logic [1:0]   credit_step;
  logic [7:0]   credits_plus;
  logic [63:0]  beat_header;
  logic         stage_valid;
  logic [63:0]  stage_header;
  logic         head_held;
  logic [7:0]   acks_ahead;
  logic [7:0]   ahead_now;
  logic         header_clear;

  // adapter credits
  // The counter saturates, so an adapter that grants without limit never
  // wraps it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= 1'b0;
      adapter_credits <= '0;
    end else begin
      credit_seen <= d2d_tx_credit;
      if (credit_seen & ~beat & (adapter_credits != 8'hff)) begin
        adapter_credits <= adapter_credits + 8'd1;
      end else if (~credit_seen & beat) begin
        adapter_credits <= adapter_credits - 8'd1;
      end
    end
  end

  // session
  // The first UP cycle loads the partner's advertisement, so traffic starts
  // one cycle later.
  assign up = session_state == SESSION_UP;
  assign settled = up & was_up;
  assign can_send = adapter_credits != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      was_up <= 1'b0;
    end else begin
      was_up <= up;
    end
  end

  // beat decision
  assign send_sync = can_send & sync_request;
  assign sync_sent = send_sync;

  // A core reset restarts the crossed counts, and the outgoing queue and
  // buffer show invalid counts until the session has discarded them. That
  // reaches the beat decision a cycle after core_ready has fallen, so traffic
  // stops on the synchronized level itself.
  assign traffic_ok = can_send & settled & ~sync_request & core_ready;
  assign take_header = traffic_ok & header_valid & header_clear;
  assign owed_with = owed + (take_header ? 10'(header.fields.sectors) : 10'd0);
  assign sector_owed = (owed != '0) | (take_header & (header.fields.sectors != 3'd0));

  // The filled count leaves out the read of the last edge.
  assign sector_ready = (sectors_filled > 8'd1) | ((sectors_filled == 8'd1) & ~read_last);
  assign take_sector = traffic_ok & sector_owed & sector_ready & (sector_credits != 8'd0);
  assign acks_now = (ack_waiting > RETURN_MAX) ? 3'd7 : ack_waiting[2:0];
  assign credits_now = (credit_waiting > RETURN_MAX) ? 3'd7 : credit_waiting[2:0];
  assign send_traffic = traffic_ok & (take_header | take_sector | (acks_now != 3'd0) | (credits_now != 3'd0));
  assign beat = send_sync | send_traffic;

  assign sector_credit_wait = traffic_ok & sector_owed & sector_ready & (sector_credits == 8'd0);

  assign header_pop = take_header;
  assign header_drain = ~up;
  assign sector_read = take_sector;
  assign sector_drain = ~up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else if (!settled) begin
      owed <= '0;
    end else begin
      owed <= owed_with - 10'(take_sector);
    end
  end

  // sector credits held for the partner's arriving buffer
  // Both outcomes of the late decision are formed from registers first.
  assign credits_plus = sector_credits + 8'(credits_returned);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_credits <= '0;
    end else if (!settled) begin
      sector_credits <= partner_slots;
    end else if (take_sector) begin
      sector_credits <= credits_plus - 8'd1;
    end else begin
      sector_credits <= credits_plus;
    end
  end

  // returns
  // A pending return makes a beat by itself, so returns go whenever traffic
  // may, without waiting on the header and sector decision. Each backlog
  // grows by the step of its crossed count since the last edge, and a step
  // may leave in the beat of its own cycle. A count that steps once per core
  // cycle moves at most two between link edges, so two bits of the step are
  // enough.
  assign acks_sent = traffic_ok ? acks_now : 3'd0;
  assign credits_sent = traffic_ok ? credits_now : 3'd0;
  assign ack_step = 2'(arrivals_retired - retired_last);
  assign credit_step = 2'(slots_freed - freed_last);
  assign ack_waiting = ack_backlog + 8'(ack_step);
  assign credit_waiting = credit_backlog + 8'(credit_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_last <= '0;
      freed_last <= '0;
    end else begin
      retired_last <= arrivals_retired;
      freed_last <= slots_freed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_backlog <= '0;
      credit_backlog <= '0;
    end else if (!settled) begin
      ack_backlog <= '0;
      credit_backlog <= '0;
    end else begin
      ack_backlog <= ack_waiting - 8'(acks_sent);
      credit_backlog <= credit_waiting - 8'(credits_sent);
    end
  end

  // acknowledgements ahead of the head header
  // A header leaves only in a beat that also carries every acknowledgement
  // owed when it reached the head of the queue, so that the partner never
  // sees it ahead of the acknowledgement of an arrival retired before its
  // command. In its first cycle at the head it is judged on the registered
  // backlog with room for a step of two, which keeps the crossed count off
  // the pop and the sector read.
  assign ahead_now = head_held ? acks_ahead : ack_waiting;
  assign header_clear = head_held ? (acks_ahead <= RETURN_MAX) : (ack_backlog <= RETURN_MAX - 8'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_held <= 1'b0;
    end else begin
      head_held <= settled & header_valid & ~take_header;
    end
  end

  always_ff @(posedge clk) begin
    acks_ahead <= ahead_now - 8'(acks_sent);
  end

  // header word
  always_comb begin
    beat_header = '0;
    if (send_sync) begin
      beat_header[H_KIND_LSB +: 2] = KIND_SYNC;
      beat_header[H_HEARD] = sync_request_heard;
      beat_header[S_SLOTS_LSB +: 8] = 8'(SLOTS);
      beat_header[S_TILES_LSB +: 8] = 8'(TILES_IN_FLIGHT);
    end else begin
      beat_header[H_KIND_LSB +: 2] = take_header ? KIND_TILE : KIND_NONE;
      beat_header[H_SECTOR_VALID] = take_sector;
      beat_header[H_CREDITS_LSB +: RETURN_BITS] = credits_sent;
      beat_header[H_ACKS_LSB +: RETURN_BITS] = acks_sent;
      if (take_header) begin
        beat_header[H_FRESH] = header.fresh;
        beat_header[H_VERSION_LSB +: VERSION_BITS] = header.version;
        beat_header[TILE_FIELD_BITS-1:0] = header.fields;
      end
    end
  end

  // stage and beat registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 1'b0;
      stage_valid <= 1'b0;
      stage_header <= '0;
      d2d_tx_valid <= 1'b0;
      d2d_tx_header <= '0;
    end else begin
      read_last <= take_sector;
      stage_valid <= beat;
      stage_header <= beat ? beat_header : 64'd0;
      d2d_tx_valid <= stage_valid;
      d2d_tx_header <= stage_header;
    end
  end

  // Every output is 0 in reset, the payload too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2d_tx_payload <= '0;
    end else begin
      d2d_tx_payload <= sector_data;
    end
  end

endmodule
