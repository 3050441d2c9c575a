// Register ring node. Words from cfg_in are registered at the port and leave
// on cfg_out one ring cycle later, except for read and write frames with this
// node's id, which are taken off the ring. The access runs locally (ID), or
// by a four-phase handshake in the core or link domain, and its response frame
// goes out in the first free slot. A target already in reset when the access
// is issued, a target that refuses the request (one it saw raised across its
// own reset), a silent target (64 ring cycles) and an unmapped address all get
// an error response with data zero.
module rxe_reg_ring #(
  parameter logic [4:0] RING_NODE_ID = 5'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_in_valid,
  input  logic [15:0] cfg_in_data,
  output logic        cfg_out_valid,
  output logic [15:0] cfg_out_data,
  output logic        core_req,
  output logic        core_write,
  output logic [7:0]  core_addr,
  output logic [15:0] core_wdata,
  input  logic        core_ack,
  input  logic        core_refused,
  input  logic [15:0] core_rdata,
  input  logic        core_in_reset,
  output logic        link_req,
  output logic        link_write,
  output logic [7:0]  link_addr,
  output logic [15:0] link_wdata,
  input  logic        link_ack,
  input  logic        link_refused,
  input  logic [15:0] link_rdata,
  input  logic        link_in_reset
);

  import rxe_pkg::*;

  localparam logic [1:0] RING_IDLE = 2'b00;
  localparam int TIMEOUT_CYCLES = 64;

  typedef enum logic [2:0] {
    NODE_IDLE = 3'd0,
    NODE_FETCH = 3'd1,
    NODE_ISSUE = 3'd2,
    NODE_WAIT = 3'd3,
    NODE_RESPOND_HEADER = 3'd4,
    NODE_RESPOND_DATA = 3'd5
  } node_state_t;

  typedef enum logic [1:0] {
    TARGET_RING = 2'd0,
    TARGET_CORE = 2'd1,
    TARGET_LINK = 2'd2,
    TARGET_NONE = 2'd3
  } target_t;

  logic        in_valid;
  logic [15:0] in_data;
  logic        in_data_next;
  logic        in_is_header;
  logic        in_is_idle;
  logic        in_for_node;
  logic        take_header;
  logic        take_data;
  logic        slot_free;

  node_state_t state;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [15:0] access_wdata;
  target_t     access_target;
  logic [5:0]  wait_count;
  logic        response_error;
  logic [15:0] response_data;

  target_t     data_target;
  logic        port_ack;
  logic        port_refused;
  logic [15:0] port_rdata;
  logic        port_in_reset;
  logic        timed_out;
  logic        core_selected;
  logic        link_selected;

  // port input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= cfg_in_valid;
      in_data <= cfg_in_data;
    end
  end

  // framing: the valid word after a read, write or response header is its data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_data_next <= 1'b0;
    end else if (in_valid) begin
      in_data_next <= in_is_header & ~in_is_idle;
    end
  end

  assign in_is_header = in_valid & ~in_data_next;
  assign in_is_idle = in_data[R_OP_LSB+:2] == RING_IDLE;
  assign in_for_node = (in_data[R_OP_LSB+:2] == RING_READ || in_data[R_OP_LSB+:2] == RING_WRITE)
                       && in_data[R_NODE_LSB+:5] == RING_NODE_ID;
  assign take_header = in_is_header & in_for_node & (state == NODE_IDLE);
  assign take_data = in_valid & in_data_next & (state == NODE_FETCH);

  // A response word may replace an empty slot or an idle word only. With one
  // access outstanding on the ring no other frame can meet the response.
  assign slot_free = ~in_valid | (in_is_header & in_is_idle);

  // address map
  always_comb begin
    if (access_addr == REG_ID) begin
      data_target = TARGET_RING;
    end else if (access_addr == REG_CORE_CTRL || access_addr == REG_OUT_TILE_LIMIT || access_addr[7:4] == 4'h1) begin
      data_target = TARGET_CORE;
    end else if (access_addr == REG_LINK_CTRL || access_addr[7:4] == 4'h2) begin
      data_target = TARGET_LINK;
    end else begin
      data_target = TARGET_NONE;
    end
  end

  // selected target port
  assign core_selected = access_target == TARGET_CORE;
  assign link_selected = access_target == TARGET_LINK;
  assign port_ack = core_selected ? core_ack : link_ack;
  assign port_refused = core_selected ? core_refused : link_refused;
  assign port_rdata = core_selected ? core_rdata : link_rdata;
  assign port_in_reset = core_selected ? core_in_reset : link_in_reset;
  assign timed_out = wait_count == 6'(TIMEOUT_CYCLES - 1);

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= NODE_IDLE;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      access_target <= TARGET_RING;
      wait_count <= '0;
      core_req <= 1'b0;
      link_req <= 1'b0;
      response_error <= 1'b0;
      response_data <= '0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (take_header) begin
            access_write <= in_data[R_OP_LSB+:2] == RING_WRITE;
            access_addr <= in_data[R_ADDR_LSB+:8];
            state <= NODE_FETCH;
          end
        end

        NODE_FETCH: begin
          if (take_data) begin
            access_wdata <= in_data;
            access_target <= data_target;
            wait_count <= '0;
            response_error <= 1'b0;
            response_data <= '0;
            if (data_target == TARGET_RING) begin
              if (!access_write) begin
                response_data <= ID_VALUE;
              end
              state <= NODE_RESPOND_HEADER;
            end else if (data_target == TARGET_NONE) begin
              response_error <= 1'b1;
              state <= NODE_RESPOND_HEADER;
            end else begin
              state <= NODE_ISSUE;
            end
          end
        end

        // A target in reset is answered here, before any request. Otherwise
        // the previous handshake on this port must have finished (acknowledge
        // and refusal low) before a new request is raised.
        NODE_ISSUE: begin
          wait_count <= wait_count + 1'b1;
          if (port_in_reset || timed_out) begin
            response_error <= 1'b1;
            state <= NODE_RESPOND_HEADER;
          end else if (!port_ack && !port_refused) begin
            core_req <= core_selected;
            link_req <= link_selected;
            state <= NODE_WAIT;
          end
        end

        // Once the request is raised, only the target's answer or the time-out
        // ends the access. The in-reset flag lags the target's reset, so a
        // short reset may already be over and the target may still carry the
        // access out; a request that the target saw raised across its reset
        // is refused, and that refusal is the error.
        NODE_WAIT: begin
          wait_count <= wait_count + 1'b1;
          if (port_refused || timed_out) begin
            core_req <= 1'b0;
            link_req <= 1'b0;
            response_error <= 1'b1;
            state <= NODE_RESPOND_HEADER;
          end else if (port_ack) begin
            core_req <= 1'b0;
            link_req <= 1'b0;
            if (!access_write) begin
              response_data <= port_rdata;
            end
            state <= NODE_RESPOND_HEADER;
          end
        end

        NODE_RESPOND_HEADER: begin
          if (slot_free) begin
            state <= NODE_RESPOND_DATA;
          end
        end

        NODE_RESPOND_DATA: begin
          state <= NODE_IDLE;
        end

        default: begin
          state <= NODE_IDLE;
        end
      endcase
    end
  end

  // port output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_data <= '0;
    end else if (state == NODE_RESPOND_HEADER && slot_free) begin
      cfg_out_valid <= 1'b1;
      cfg_out_data <= {RING_RESPONSE, response_error, RING_NODE_ID, access_addr};
    end else if (state == NODE_RESPOND_DATA) begin
      cfg_out_valid <= 1'b1;
      cfg_out_data <= response_data;
    end else begin
      cfg_out_valid <= in_valid & ~take_header & ~take_data;
      cfg_out_data <= in_data;
    end
  end

  // Target ports share one request record. Each request is a flop of its
  // own, so that a single register feeds each synchronizer.
  assign core_write = access_write;
  assign core_addr = access_addr;
  assign core_wdata = access_wdata;
  assign link_write = access_write;
  assign link_addr = access_addr;
  assign link_wdata = access_wdata;

endmodule
