// Unit testbench of rxe_reg_ring: two nodes in a chain with modelled targets
`timescale 1ps/1fs
module reg_ring_tb;

  import rxe_pkg::*;

  localparam logic [4:0] NODE_A = 5'd6;
  localparam logic [4:0] NODE_B = 5'd0;
  localparam logic [4:0] NODE_ABSENT = 5'd9;
  localparam int TARGETS = 4;
  localparam int A_CORE = 0;
  localparam int A_LINK = 1;
  localparam int B_CORE = 2;
  localparam int B_LINK = 3;
  localparam int NODE_LATENCY = 2;
  localparam int NEVER = 1000000;
  localparam int SILENT = 64;

  logic clk = 1'b0;
  logic rst_n;
  always #(2000ps) clk = ~clk;

  // ring
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        middle_valid;
  logic [15:0] middle_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  // targets
  logic        target_req [TARGETS];
  logic        target_write [TARGETS];
  logic [7:0]  target_addr [TARGETS];
  logic [15:0] target_wdata [TARGETS];
  logic        target_ack [TARGETS];
  logic        target_refused [TARGETS];
  logic [15:0] target_rdata [TARGETS];
  logic        target_in_reset [TARGETS];
  logic        flag_lag [TARGETS];
  logic        node_in_reset [TARGETS];
  int          target_delay [TARGETS];
  logic [15:0] target_regs [TARGETS][256];
  int          target_accesses [TARGETS];

  rxe_reg_ring #(
    .RING_NODE_ID(NODE_A)
  ) node_a (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_in_valid(ring_in_valid),
    .cfg_in_data(ring_in_data),
    .cfg_out_valid(middle_valid),
    .cfg_out_data(middle_data),
    .core_req(target_req[A_CORE]),
    .core_write(target_write[A_CORE]),
    .core_addr(target_addr[A_CORE]),
    .core_wdata(target_wdata[A_CORE]),
    .core_ack(target_ack[A_CORE]),
    .core_refused(target_refused[A_CORE]),
    .core_rdata(target_rdata[A_CORE]),
    .core_in_reset(node_in_reset[A_CORE]),
    .link_req(target_req[A_LINK]),
    .link_write(target_write[A_LINK]),
    .link_addr(target_addr[A_LINK]),
    .link_wdata(target_wdata[A_LINK]),
    .link_ack(target_ack[A_LINK]),
    .link_refused(target_refused[A_LINK]),
    .link_rdata(target_rdata[A_LINK]),
    .link_in_reset(node_in_reset[A_LINK])
  );

  rxe_reg_ring node_b (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_in_valid(middle_valid),
    .cfg_in_data(middle_data),
    .cfg_out_valid(ring_out_valid),
    .cfg_out_data(ring_out_data),
    .core_req(target_req[B_CORE]),
    .core_write(target_write[B_CORE]),
    .core_addr(target_addr[B_CORE]),
    .core_wdata(target_wdata[B_CORE]),
    .core_ack(target_ack[B_CORE]),
    .core_refused(target_refused[B_CORE]),
    .core_rdata(target_rdata[B_CORE]),
    .core_in_reset(node_in_reset[B_CORE]),
    .link_req(target_req[B_LINK]),
    .link_write(target_write[B_LINK]),
    .link_addr(target_addr[B_LINK]),
    .link_wdata(target_wdata[B_LINK]),
    .link_ack(target_ack[B_LINK]),
    .link_refused(target_refused[B_LINK]),
    .link_rdata(target_rdata[B_LINK]),
    .link_in_reset(node_in_reset[B_LINK])
  );

  // The node's in-reset flag is the target's reset, or a lagging copy of a
  // reset that is already over (flag_lag).
  for (genvar target = 0; target < TARGETS; target++) begin : g_flag
    assign node_in_reset[target] = target_in_reset[target] | flag_lag[target];
  end

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // target models
  // Each target answers a request after target_delay cycles and drops its
  // acknowledge the same number of cycles after the request falls. A target
  // in reset holds its acknowledge low; after the reset it takes a request
  // only once it has seen the request low, and refuses one that is still
  // high, until the request falls. The request record must not change while
  // the request is high.
  for (genvar target = 0; target < TARGETS; target++) begin : g_target
    int count = 0;
    logic req_last = 1'b0;
    logic armed = 1'b1;
    logic write_held;
    logic [7:0] addr_held;
    logic [15:0] wdata_held;

    initial begin
      target_ack[target] = 1'b0;
      target_refused[target] = 1'b0;
      target_rdata[target] = '0;
    end

    always @(posedge clk) begin
      req_last <= target_req[target];
      if (target_req[target] && !req_last) begin
        if (target_ack[target] || target_refused[target]) begin
          errors++;
          $error("target %0d: request raised while acknowledge or refusal is high", target);
        end
        write_held <= target_write[target];
        addr_held <= target_addr[target];
        wdata_held <= target_wdata[target];
      end else if (target_req[target] && (target_write[target] != write_held || target_addr[target] != addr_held || target_wdata[target] != wdata_held)) begin
        errors++;
        $error("target %0d: request record changed while pending", target);
      end

      if (target_in_reset[target]) begin
        target_ack[target] <= 1'b0;
        target_refused[target] <= 1'b0;
        target_rdata[target] <= 16'h0bad;
        armed <= 1'b0;
        count <= 0;
      end else if (!armed) begin
        armed <= ~target_req[target];
        target_refused[target] <= target_req[target];
      end else if (target_req[target] != target_ack[target]) begin
        if (count + 1 >= target_delay[target]) begin
          count <= 0;
          target_ack[target] <= target_req[target];
          if (target_req[target]) begin
            target_accesses[target]++;
            if (target_write[target]) begin
              target_regs[target][target_addr[target]] <= target_wdata[target];
              target_rdata[target] <= 16'hdead;
            end else begin
              target_rdata[target] <= target_regs[target][target_addr[target]];
            end
          end
        end else begin
          count <= count + 1;
        end
      end else begin
        count <= 0;
      end
    end
  end

  // input history for the forwarding check
  logic        history_valid [int];
  logic [15:0] history_data [int];
  bit          forward_check = 1'b0;

  always @(posedge clk) begin
    history_valid[cycle] = ring_in_valid;
    history_data[cycle] = ring_in_data;
  end

  // Outside accesses of its own, every word leaves a node exactly
  // NODE_LATENCY cycles after it is registered.
  always @(posedge clk) begin
    if (forward_check) begin
      if (middle_valid !== history_valid[cycle - NODE_LATENCY] || (middle_valid && middle_data !== history_data[cycle - NODE_LATENCY])) begin
        errors++;
        $error("node A forwarded %b %h, expected %b %h", middle_valid, middle_data, history_valid[cycle - NODE_LATENCY], history_data[cycle - NODE_LATENCY]);
      end
      if (ring_out_valid !== history_valid[cycle - 2 * NODE_LATENCY] || (ring_out_valid && ring_out_data !== history_data[cycle - 2 * NODE_LATENCY])) begin
        errors++;
        $error("node B forwarded %b %h, expected %b %h", ring_out_valid, ring_out_data, history_valid[cycle - 2 * NODE_LATENCY], history_data[cycle - 2 * NODE_LATENCY]);
      end
    end
  end

  // ring output: response frames, and other frames in order
  logic [15:0] response_header [$];
  logic [15:0] response_data [$];
  logic [15:0] passed_words [$];
  bit          out_data_next = 1'b0;
  bit          out_is_response = 1'b0;

  int reset_edges = 0;

  always @(posedge clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
  end

  // Output flops settle on the first edge in reset (synchronous reset).
  always @(posedge clk) begin
    if (!rst_n) begin
      out_data_next = 1'b0;
      if (reset_edges > 1 && ring_out_valid !== 1'b0) begin
        errors++;
        $error("cfg_out_valid is %b in reset", ring_out_valid);
      end
    end else if (ring_out_valid) begin
      if (out_data_next) begin
        out_data_next = 1'b0;
        if (out_is_response) begin
          response_data.push_back(ring_out_data);
        end else begin
          passed_words.push_back(ring_out_data);
        end
      end else if (ring_out_data[R_OP_LSB+:2] != 2'b00) begin
        out_data_next = 1'b1;
        out_is_response = ring_out_data[R_OP_LSB+:2] == RING_RESPONSE && ring_out_data[R_NODE_LSB+:5] != NODE_ABSENT;
        if (out_is_response) begin
          response_header.push_back(ring_out_data);
        end else begin
          passed_words.push_back(ring_out_data);
        end
      end
    end
  end

  // ring driver
  bit idle_fill = 1'b0;

  task automatic drive_word(input logic [15:0] word);
    @(negedge clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
  endtask

  // Between frames a gap may carry idle words. Inside a frame it never does,
  // because the valid word after a header is that frame's data.
  task automatic drive_gap(input int count, input bit inside_frame = 1'b0);
    repeat (count) begin
      @(negedge clk);
      ring_in_valid = idle_fill & ~inside_frame;
      ring_in_data = ring_in_valid ? 16'h00a5 : 16'hxxxx;
    end
  endtask

  function automatic logic [15:0] header(input logic [1:0] op, input logic [4:0] node, input logic [7:0] addr);
    return {op, 1'b0, node, addr};
  endfunction

  // expected outcome of an access at a node
  function automatic int target_of(input logic [4:0] node, input logic [7:0] addr);
    int base;
    base = node == NODE_A ? A_CORE : B_CORE;
    if (addr == REG_CORE_CTRL || addr == REG_OUT_TILE_LIMIT || addr[7:4] == 4'h1) begin
      return base;
    end else if (addr == REG_LINK_CTRL || addr[7:4] == 4'h2) begin
      return base + 1;
    end
    return -1;
  endfunction

  // One access from header to response, checked against the target models.
  task automatic access(input logic write, input logic [4:0] node, input logic [7:0] addr, input logic [15:0] wdata, input int data_gap, input int limit,
                        input bit error_expected = 1'b0);
    int target;
    int start;
    int accesses_before;
    bit want_error;
    logic [15:0] want_data;

    target = target_of(node, addr);
    want_error = error_expected;
    want_data = '0;
    if (addr == REG_ID) begin
      want_data = write ? 16'h0000 : ID_VALUE;
    end else if (target < 0 || target_in_reset[target] || target_delay[target] >= SILENT) begin
      want_error = 1'b1;
    end else if (!write && !error_expected) begin
      want_data = target_regs[target][addr];
    end
    accesses_before = target >= 0 ? target_accesses[target] : 0;

    start = cycle;
    drive_word(header(write ? RING_WRITE : RING_READ, node, addr));
    drive_gap(data_gap, 1'b1);
    drive_word(wdata);
    drive_gap(1);
    while (response_header.size() == 0 && cycle - start < limit) begin
      drive_gap(1);
    end
    if (response_header.size() == 0) begin
      errors++;
      $error("no response to %s of %h at node %0d after %0d cycles", write ? "write" : "read", addr, node, limit);
      return;
    end
    @(posedge clk);
    #(1ps);
    if (response_header[0] !== {RING_RESPONSE, want_error, node, addr} || response_data[0] !== want_data) begin
      errors++;
      $error("%s of %h at node %0d: response %h %h, expected %h %h", write ? "write" : "read", addr, node,
             response_header[0], response_data[0], {RING_RESPONSE, want_error, node, addr}, want_data);
    end
    if (!want_error && target >= 0 && target_accesses[target] != accesses_before + 1) begin
      errors++;
      $error("%s of %h at node %0d reached its target %0d times", write ? "write" : "read", addr, node, target_accesses[target] - accesses_before);
    end
    if (want_error && target >= 0 && target_in_reset[target] && target_accesses[target] != accesses_before) begin
      errors++;
      $error("access of %h at node %0d reached a target in reset", addr, node);
    end
    void'(response_header.pop_front());
    void'(response_data.pop_front());
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  logic [15:0] word;
  logic [7:0] addr;
  logic [4:0] node;
  int start;
  int accesses_before;
  logic [7:0] mapped [10];

  initial begin
    rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int target = 0; target < TARGETS; target++) begin
      target_in_reset[target] = 1'b0;
      flag_lag[target] = 1'b0;
      target_delay[target] = 3;
      target_accesses[target] = 0;
      for (int index = 0; index < 256; index++) begin
        target_regs[target][index] = 16'(target * 4096 + index * 3);
      end
    end
    target_in_reset[B_LINK] = 1'b1;
    ring_reset(5);

    // forwarding of other nodes' frames, idle words and gaps
    repeat (3) @(negedge clk);
    forward_check = 1'b1;
    for (int frame = 0; frame < 40; frame++) begin
      word = header(2'($urandom_range(0, 3)), NODE_ABSENT, 8'($urandom));
      drive_word(word);
      if (word[R_OP_LSB+:2] != 2'b00) begin
        drive_gap($urandom_range(0, 2), 1'b1);
        drive_word(16'($urandom));
      end
      drive_gap($urandom_range(0, 2));
    end
    drive_gap(2 * NODE_LATENCY + 1);
    forward_check = 1'b0;
    if (response_header.size() != 0) begin
      errors++;
      $error("a node answered a frame that was not its own");
    end
    passed_words.delete();

    // local register, both nodes
    access(1'b0, NODE_A, REG_ID, 16'h1111, 0, 20);
    access(1'b0, NODE_B, REG_ID, 16'h1111, 1, 20);
    access(1'b1, NODE_A, REG_ID, 16'h1111, 0, 20);

    // core and link registers
    access(1'b1, NODE_A, REG_CORE_CTRL, 16'hbeef, 0, 40);
    access(1'b0, NODE_A, REG_CORE_CTRL, 16'h0000, 0, 40);
    access(1'b1, NODE_A, REG_LINK_CTRL, 16'h0000, 2, 40);
    access(1'b0, NODE_A, REG_LINK_STATUS, 16'h0000, 0, 40);
    access(1'b0, NODE_A, REG_LINK_CTRL, 16'h0000, 0, 40);
    access(1'b1, NODE_B, REG_SNOOP_HITS, 16'h4321, 0, 40);
    access(1'b0, NODE_B, REG_SNOOP_HITS, 16'h0000, 0, 40);

    // target in reset, unmapped address
    access(1'b0, NODE_B, REG_LINK_STATUS, 16'h0000, 0, 20);
    access(1'b1, NODE_B, REG_LINK_RESTARTS, 16'h0000, 0, 20);
    target_in_reset[A_CORE] = 1'b1;
    access(1'b1, NODE_A, REG_CORE_CTRL, 16'h7777, 0, 20);
    access(1'b0, NODE_A, REG_OWNERSHIP_ERRORS, 16'h0000, 1, 20);
    target_in_reset[A_CORE] = 1'b0;
    access(1'b0, NODE_A, 8'h40, 16'h0000, 0, 20);
    access(1'b1, NODE_B, 8'hff, 16'h0000, 0, 20);

    // silent target: error after 64 cycles, then a late acknowledge
    target_delay[A_CORE] = NEVER;
    start = cycle;
    access(1'b0, NODE_A, REG_OUT_LIVE, 16'h0000, 0, 90);
    if (cycle - start < 64 || cycle - start > 76) begin
      errors++;
      $error("time-out response after %0d cycles", cycle - start);
    end
    target_delay[A_CORE] = 70;
    access(1'b0, NODE_A, REG_OUT_LIVE, 16'h0000, 0, 90);
    target_delay[A_CORE] = 30;
    access(1'b1, NODE_A, REG_CORE_CTRL, 16'h5a5a, 0, 200);
    access(1'b0, NODE_A, REG_CORE_CTRL, 16'h0000, 0, 200);
    target_delay[A_CORE] = 3;

    // target enters reset while the access waits and leaves it before the
    // time-out: the target refuses the request, and the node answers with an
    // error at once; the access never reaches the target
    target_delay[A_LINK] = 40;
    accesses_before = target_accesses[A_LINK];
    fork
      begin
        repeat (12) @(negedge clk);
        target_in_reset[A_LINK] = 1'b1;
        repeat (6) @(negedge clk);
        target_in_reset[A_LINK] = 1'b0;
      end
      begin
        start = cycle;
        access(1'b0, NODE_A, REG_LINK_STATUS, 16'h0000, 0, 60, 1'b1);
      end
    join
    if (cycle - start > 30) begin
      errors++;
      $error("refused access answered after %0d cycles", cycle - start);
    end
    if (target_accesses[A_LINK] != accesses_before) begin
      errors++;
      $error("a refused access reached its target");
    end
    target_delay[A_LINK] = 3;
    access(1'b0, NODE_A, REG_LINK_CTRL, 16'h0000, 0, 40);

    // a reset that outlasts the time-out: error after 64 cycles, no access,
    // and the next access is carried out
    target_delay[A_LINK] = 40;
    accesses_before = target_accesses[A_LINK];
    fork
      begin
        repeat (12) @(negedge clk);
        target_in_reset[A_LINK] = 1'b1;
      end
      begin
        start = cycle;
        access(1'b0, NODE_A, REG_LINK_STATUS, 16'h0000, 0, 90, 1'b1);
      end
    join
    if (cycle - start < 64 || cycle - start > 76) begin
      errors++;
      $error("access across a long reset answered after %0d cycles", cycle - start);
    end
    if (target_accesses[A_LINK] != accesses_before) begin
      errors++;
      $error("an access timed out across a reset reached its target");
    end
    target_in_reset[A_LINK] = 1'b0;
    target_delay[A_LINK] = 3;
    access(1'b0, NODE_A, REG_LINK_CTRL, 16'h0000, 0, 40);

    // the in-reset flag of a reset that ended before the request reached the
    // target rises while the access waits: the target carries the access
    // out, and the node answers it without error
    target_delay[B_CORE] = 6;
    fork
      begin
        wait (target_req[B_CORE] === 1'b1);
        @(negedge clk);
        flag_lag[B_CORE] = 1'b1;
        repeat (3) @(negedge clk);
        flag_lag[B_CORE] = 1'b0;
      end
      access(1'b1, NODE_B, REG_CORE_CTRL, 16'h0c0c, 0, 40);
    join
    access(1'b0, NODE_B, REG_CORE_CTRL, 16'h0000, 0, 40);
    target_delay[B_CORE] = 3;

    // idle words fill the ring while responses wait for a slot
    idle_fill = 1'b1;
    access(1'b0, NODE_A, REG_CORE_CTRL, 16'h0000, 0, 40);
    access(1'b0, NODE_B, REG_ID, 16'h0000, 0, 40);
    access(1'b1, NODE_B, REG_OUT_TILE_LIMIT, 16'h0044, 1, 40);
    idle_fill = 1'b0;
    drive_gap(6);

    // ring reset in the middle of an access, then an access in the first
    // cycle after reset ends
    target_delay[A_CORE] = 20;
    drive_word(header(RING_READ, NODE_A, REG_ARR_LIVE));
    drive_word(16'h0000);
    drive_gap(8);
    if (!target_req[A_CORE]) begin
      errors++;
      $error("access was not pending when the ring reset came");
    end
    ring_reset(3);
    if (target_req[A_CORE] !== 1'b0) begin
      errors++;
      $error("core request still high after ring reset");
    end
    response_header.delete();
    response_data.delete();
    target_delay[A_CORE] = 3;
    access(1'b0, NODE_A, REG_ARR_LIVE, 16'h0000, 0, 60);
    ring_reset(2);
    access(1'b0, NODE_B, REG_ID, 16'h0000, 0, 20);

    // random accesses
    mapped = '{REG_ID, REG_CORE_CTRL, REG_OUT_TILE_LIMIT, REG_LINK_CTRL, REG_CORE_STATUS, REG_STALE_DROPS,
               REG_LINK_STATUS, REG_LINK_RESTARTS, 8'h05, 8'h2f};
    for (int trial = 0; trial < 200; trial++) begin
      for (int target = 0; target < TARGETS; target++) begin
        target_delay[target] = $urandom_range(1, 12);
      end
      node = $urandom_range(0, 1) == 1 ? NODE_A : NODE_B;
      addr = mapped[$urandom_range(0, 9)];
      idle_fill = $urandom_range(0, 3) == 0;
      access(1'($urandom), node, addr, 16'($urandom), $urandom_range(0, 2), 80);
    end
    idle_fill = 1'b0;
    drive_gap(4);

    if (passed_words.size() != 0) begin
      errors++;
      $error("%0d words of other frames left the ring during accesses", passed_words.size());
    end
    if (errors == 0) begin
      $display("PASS reg_ring_tb");
    end else begin
      $error("FAIL reg_ring_tb: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(20ms);
    $error("FAIL reg_ring_tb: watchdog");
    $finish;
  end

endmodule
