// Reset bridge: asynchronous assertion, release on the second clock edge
module rxe_reset_bridge (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In test mode the reset port drives the domain directly, so the tester
  // controls every reset and the bridge flops can stay out of the chains.
  assign rst_n = test_mode ? rst_async_n : second_stage;

endmodule
