// West input edge. Transfers and snoops are registered at the port, tile
// commands go to the coherence pipeline and sectors straight from the input
// register into the outgoing tile buffer. A count of sectors still owed by
// accepted commands gives each sector its owner. When new tiles are closed
// the edge stays open only while a command still lacks sectors, so a tile is
// never cut short and no transfer is taken past the tile boundary.
module rxe_fabric_in (
  input  logic                  clk,
  input  logic                  rst_n,
  // west edge
  input  logic                  fab_in_valid,
  output logic                  fab_in_ready,
  input  logic [63:0]           fab_in_cmd,
  input  logic [511:0]          fab_in_data,
  input  logic                  fab_snoop_valid,
  input  logic [31:0]           fab_snoop_tile,
  // coherence pipeline
  output logic                  out_cmd_push,
  output rxe_pkg::tile_fields_t out_cmd_fields,
  output logic                  snoop_valid,
  output logic [31:0]           snoop_tile,
  input  logic                  out_cmd_room,
  input  logic                  west_open,
  input  logic                  restart_drain,
  output logic                  west_idle,
  // outgoing tile buffer
  output logic                  sector_write,
  output logic [511:0]          sector_data,
  input  logic [7:0]            buffer_free
);

  import rxe_pkg::*;

  // Ready is registered, so up to four sectors are on their way to the
  // buffer and not in its free count when it is decided. They are the one
  // written in this edge, the one in the input register, the one taken under
  // the current ready and the one taken under the new value.
  localparam logic [7:0] FREE_MARGIN = 8'd4;

  logic         offered;
  logic         ready_seen;
  logic [63:0]  command;
  logic [511:0] data;
  logic         taken;
  logic         command_present;
  logic         tile_command;
  logic         sector_present;
  logic [2:0]   command_sectors;
  logic         sector_owned;
  logic [9:0]   owed;
  logic [9:0]   owed_with;
  logic [9:0]   owed_next;
  logic         within_tile;
  logic         room;
  logic         ready_next;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered <= 1'b0;
      ready_seen <= 1'b0;
      snoop_valid <= 1'b0;
    end else begin
      offered <= fab_in_valid;
      ready_seen <= fab_in_ready;
      snoop_valid <= fab_snoop_valid;
    end
  end

  always_ff @(posedge clk) begin
    command <= fab_in_cmd;
    data <= fab_in_data;
    snoop_tile <= fab_snoop_tile;
  end

  // command decode
  // A RESEND or reserved opcode, or a sector count above four, is not a
  // command the fabric may send here, so it is dropped.
  assign taken = offered & ready_seen;
  assign command_present = taken & command[C_COMMAND_VALID];
  assign tile_command = command_present
                      & (command[C_OPCODE_LSB +: 2] == OP_TILE)
                      & (command[F_SECTORS_LSB +: F_SECTORS_BITS] <= 3'(MAX_SECTORS));
  assign sector_present = taken & command[C_SECTOR_VALID];
  assign command_sectors = tile_command ? command[F_SECTORS_LSB +: F_SECTORS_BITS] : 3'd0;

  assign out_cmd_push = tile_command;
  assign out_cmd_fields = tile_fields_t'(command[TILE_FIELD_BITS-1:0]);

  // sector ownership
  // A sector with no command lacking sectors is a protocol error and is
  // dropped. In a restart every sector is dropped, because its tile is lost.
  assign owed_with = owed + 10'(command_sectors);
  assign sector_owned = sector_present & ((owed != '0) | (command_sectors != 3'd0));
  assign sector_write = sector_owned & ~restart_drain;
  assign sector_data = data;
  assign owed_next = owed_with - 10'(sector_owned);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      owed <= owed_next;
    end
  end

  // ready
  // With one sector owed, a transfer under the current ready may end the
  // tile, so ready is withheld for a cycle rather than risk taking the first
  // transfer of a new tile.
  // A restart takes the owed sectors without room. The command queue stops
  // in a restart and the outgoing buffer may show no room after a link reset,
  // and neither is emptied until this edge is idle.
  assign within_tile = (owed_next > 10'd1) | ((owed_next == 10'd1) & ~fab_in_ready);
  assign room = out_cmd_room & (buffer_free >= FREE_MARGIN);
  assign ready_next = (west_open | within_tile) & (room | restart_drain);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_in_ready <= 1'b0;
      west_idle <= 1'b0;
    end else begin
      fab_in_ready <= ready_next;
      west_idle <= (owed_next == '0) & ~ready_next & ~fab_in_ready;
    end
  end

endmodule
