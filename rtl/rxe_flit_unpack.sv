// Link receive edge. Every beat is registered at the port and its adapter
// credit goes back the next cycle, whatever the session state. In UP, TILE
// headers go into the arriving header queue with the running count of
// acknowledgements received, sectors go from the input register into the
// arriving tile buffer, and returned counts are passed on. SYNC beats go to
// the session in every state.
module rxe_flit_unpack (
  input  logic                  clk,
  input  logic                  rst_n,
  // east edge
  input  logic                  d2d_rx_valid,
  input  logic [63:0]           d2d_rx_header,
  input  logic [511:0]          d2d_rx_payload,
  output logic                  d2d_rx_credit,
  // session
  input  logic                  session_up,
  output logic                  sync_seen,
  output logic                  sync_heard,
  output logic [7:0]            sync_slots,
  output logic [7:0]            sync_tiles,
  // arriving header queue and tile buffer
  output logic                  header_push,
  output rxe_pkg::tile_header_t header,
  output logic [7:0]            header_ack_stamp,
  output logic                  sector_write,
  output logic [511:0]          sector_data,
  // returns
  output logic [2:0]            credits_returned,
  output logic [7:0]            acks_received
);

  import rxe_pkg::*;

  logic         beat_valid;
  logic [63:0]  beat_header;
  logic [511:0] beat_payload;
  logic [1:0]   kind;
  logic         traffic;
  logic         tile_beat;
  logic [2:0]   header_sectors;
  logic [9:0]   owed;
  logic [9:0]   owed_with;
  logic [2:0]   acks_in;
  logic [7:0]   acks_total;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      d2d_rx_credit <= 1'b0;
    end else begin
      beat_valid <= d2d_rx_valid;
      d2d_rx_credit <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_header <= d2d_rx_header;
    beat_payload <= d2d_rx_payload;
  end

  // kinds
  // Outside UP only SYNC beats are looked at. Reserved kinds are dropped.
  assign kind = beat_header[H_KIND_LSB +: 2];
  assign traffic = beat_valid & session_up & ((kind == KIND_NONE) | (kind == KIND_TILE));
  assign tile_beat = traffic & (kind == KIND_TILE);

  assign sync_seen = beat_valid & (kind == KIND_SYNC);
  assign sync_heard = beat_header[H_HEARD];
  assign sync_slots = beat_header[S_SLOTS_LSB +: 8];
  assign sync_tiles = beat_header[S_TILES_LSB +: 8];

  // headers with their acknowledgement stamp
  assign acks_in = traffic ? beat_header[H_ACKS_LSB +: RETURN_BITS] : 3'd0;
  assign acks_total = acks_received + 8'(acks_in);

  assign header_push = tile_beat;
  assign header.fresh = beat_header[H_FRESH];
  assign header.version = beat_header[H_VERSION_LSB +: VERSION_BITS];
  assign header.fields = tile_fields_t'(beat_header[TILE_FIELD_BITS-1:0]);
  assign header_ack_stamp = acks_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acks_received <= '0;
    end else begin
      acks_received <= acks_total;
    end
  end

  // sector ownership
  // A sector that no header is waiting for is a protocol error and is
  // dropped.
  assign header_sectors = tile_beat ? beat_header[F_SECTORS_LSB +: F_SECTORS_BITS] : 3'd0;
  assign owed_with = owed + 10'(header_sectors);
  assign sector_write = traffic & beat_header[H_SECTOR_VALID] & ((owed != '0) | (header_sectors != 3'd0));
  assign sector_data = beat_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else if (!session_up) begin
      owed <= '0;
    end else begin
      owed <= owed_with - 10'(sector_write);
    end
  end

  // sector credits back to the packer
  assign credits_returned = traffic ? beat_header[H_CREDITS_LSB +: RETURN_BITS] : 3'd0;

endmodule
