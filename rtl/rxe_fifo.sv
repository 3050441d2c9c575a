// Small queue in one clock, with a registered room flag
module rxe_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 43,
  parameter int MARGIN = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam logic [INDEX_BITS:0] ROOM_LIMIT = (INDEX_BITS + 1)'(DEPTH - MARGIN);

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   used;
  logic [INDEX_BITS:0]   used_pushed;
  logic [INDEX_BITS:0]   used_next;
  logic                  room_kept;
  logic                  room_popped;

  // pop comes late in its cycle, so the room flag is formed for both of its
  // values and selected last
  assign used_pushed = used + (INDEX_BITS + 1)'(push);
  assign used_next = used_pushed - (INDEX_BITS + 1)'(pop);
  assign room_kept = used_pushed <= ROOM_LIMIT;
  assign room_popped = used_pushed <= ROOM_LIMIT + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_index <= '0;
      read_index <= '0;
      used <= '0;
      room <= 1'b0;
    end else begin
      write_index <= write_index + INDEX_BITS'(push);
      read_index <= read_index + INDEX_BITS'(pop);
      used <= used_next;
      room <= pop ? room_popped : room_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= push_data;
    end
  end

  assign head_valid = used != '0;
  assign head_data = entries[read_index];

endmodule
