// Link-domain registers, reached from the ring node by a four-phase handshake
module rxe_link_regs (
  input  logic              clk,
  input  logic              rst_n,
  // handshake, request already synchronized
  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [7:0]        reg_addr,
  input  logic [15:0]       reg_wdata,
  output logic              reg_ack,
  output logic [15:0]       reg_rdata,
  // link state
  output logic              link_enable,
  input  rxe_pkg::session_t session_state,
  input  logic [7:0]        sector_credits,
  input  logic              quiet_entry,
  input  logic              sector_credit_wait
);

  import rxe_pkg::*;

  logic        access;
  logic        clear_restarts;
  logic [15:0] restarts;
  logic [15:0] read_value;
  logic        sector_credit_waited;
  logic [15:0] sector_credit_waits;
  logic [15:0] link_window;

  // handshake
  // The access happens once, on the cycle the request is first seen, and
  // the read data stays in place until the request falls.
  assign access = reg_req & ~reg_ack;
  assign clear_restarts = access & reg_write & (reg_addr == REG_LINK_RESTARTS);

  always_comb begin
    case (reg_addr)
      REG_LINK_CTRL: read_value = {15'd0, link_enable};
      REG_LINK_STATUS: read_value = {sector_credits, 6'd0, session_state};
      REG_LINK_RESTARTS: read_value = restarts;
      REG_SECTOR_CREDIT_WAITS: read_value = sector_credit_waits;
      REG_LINK_WINDOW: read_value = link_window;
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else if (access) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // Read data has no reset. The ring node sees the acknowledge through a synchronizer, so it may still take
  // the data for a couple of ring cycles after a link reset has cleared reg_ack.
  always_ff @(posedge clk) begin
    if (access) begin
      reg_rdata <= read_value;
    end
  end

  // LINK_CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_enable <= 1'b1;
    end else if (access & reg_write & (reg_addr == REG_LINK_CTRL)) begin
      link_enable <= reg_wdata[0];
    end
  end

  // LINK_RESTARTS, saturating, cleared by a write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restarts <= '0;
    end else if (clear_restarts) begin
      restarts <= 16'(quiet_entry);
    end else if (quiet_entry & (restarts != 16'hffff)) begin
      restarts <= restarts + 16'd1;
    end
  end

  // Sector-credit wait of the packer, counted a cycle late from a registered copy over a window of link cycles
  // that stops at 0xFFFF; a write to LINK_WINDOW starts a new window and clears the wait count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_credit_waited <= 1'b0;
    end else begin
      sector_credit_waited <= sector_credit_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (access & reg_write & (reg_addr == REG_LINK_WINDOW))) begin
      link_window <= '0;
      sector_credit_waits <= '0;
    end else if (link_window != 16'hffff) begin
      link_window <= link_window + 16'd1;
      sector_credit_waits <= sector_credit_waits + 16'(sector_credit_waited);
    end
  end

endmodule
