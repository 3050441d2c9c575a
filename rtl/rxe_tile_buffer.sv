// Tile buffer for one direction, 128 sector slots in eight two-clock SRAMs
// written and read in order. Slot k is address k of every SRAM, and SRAM j
// holds bytes 8j to 8j+7 of a sector. The write count crosses to the reader
// and the read count to the writer as Gray counts, so a slot is read only
// after its write has crossed and rewritten only after its read has crossed.
// Each side registers the count it may use from the count registers alone,
// so the count leaves out the access of its own edge.
module rxe_tile_buffer (
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write,
  input  logic [511:0] write_data,
  output logic [7:0]   write_free,
  output logic [7:0]   write_read_count,
  input  logic         read_clk,
  input  logic         read_rst_n,
  input  logic         read,
  input  logic [2:0]   skip,
  input  logic         drain,
  output logic [7:0]   read_filled,
  output logic [7:0]   read_written,
  output logic [511:0] read_data
);

  localparam logic [7:0] SLOTS = 8'(rxe_pkg::SLOTS);

  logic [7:0] write_count;
  logic [7:0] write_count_next;
  logic [7:0] write_count_seen;
  logic [7:0] read_count;
  logic [7:0] read_count_next;
  logic [7:0] read_count_seen;
  logic [7:0] used;
  logic [7:0] filled;

  // write side
  // After a reset of one side alone the counts can disagree by more than
  // the buffer holds. The writer then sees no room and the reader nothing
  // to read until the restart drain has lined them up again.
  assign write_count_next = write_count + 8'(write);
  assign used = write_count - read_count_seen;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_count <= '0;
      write_free <= '0;
    end else begin
      write_count <= write_count_next;
      write_free <= (used > SLOTS) ? 8'd0 : SLOTS - used;
    end
  end

  assign write_read_count = read_count_seen;

  // counts across
  rxe_count_crossing #(
    .WIDTH(8)
  ) u_write_count_crossing (
    .source_clk(write_clk),
    .source_rst_n(write_rst_n),
    .source_count(write_count_next),
    .dest_clk(read_clk),
    .dest_rst_n(read_rst_n),
    .dest_count(write_count_seen)
  );

  rxe_count_crossing #(
    .WIDTH(8)
  ) u_read_count_crossing (
    .source_clk(read_clk),
    .source_rst_n(read_rst_n),
    .source_count(read_count),
    .dest_clk(write_clk),
    .dest_rst_n(write_rst_n),
    .dest_count(read_count_seen)
  );

  // read side
  // The drain takes the registered write count, the same value a reader
  // that counts new sectors from read_written starts again from.
  assign read_count_next = drain ? read_written : read_count + 8'(read) + 8'(skip);
  assign filled = write_count_seen - read_count;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_count <= '0;
      read_filled <= '0;
      read_written <= '0;
    end else begin
      read_count <= read_count_next;
      read_written <= write_count_seen;
      read_filled <= (filled > SLOTS) ? 8'd0 : filled;
    end
  end

  // SRAM column
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    rxe_sram_2c_128x64 u_sram (
      .wclk(write_clk),
      .wen(write),
      .waddr(write_count[6:0]),
      .wdata(write_data[64*bank +: 64]),
      .rclk(read_clk),
      .ren(read),
      .raddr(read_count[6:0]),
      .rdata(read_data[64*bank +: 64])
    );
  end

endmodule
