// Count crossing: a Gray register in the source domain steps by one toward
// the cumulative source count each cycle, so at most one bit is in flight at
// any destination edge. The destination synchronizes it with two flops and
// converts back to binary.
module rxe_count_crossing #(
  parameter int WIDTH = 8
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_count,
  input  logic             dest_clk,
  input  logic             dest_rst_n,
  output logic [WIDTH-1:0] dest_count
);

  logic [WIDTH-1:0] source_binary;
  logic [WIDTH-1:0] source_next;
  logic [WIDTH-1:0] source_gray;
  logic [WIDTH-1:0] dest_gray;

  // source side
  assign source_next = source_binary + 1'b1;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      source_binary <= '0;
      source_gray <= '0;
    end else if (source_binary != source_count) begin
      source_binary <= source_next;
      source_gray <= source_next ^ (source_next >> 1);
    end
  end

  // destination side
  rxe_sync #(
    .WIDTH(WIDTH)
  ) u_gray_sync (
    .clk(dest_clk),
    .rst_n(dest_rst_n),
    .d(source_gray),
    .q(dest_gray)
  );

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_binary
    assign dest_count[bit_index] = ^dest_gray[WIDTH-1:bit_index];
  end

endmodule
