// Unit testbench of rxe_coherence with its datapath neighbours modelled
`timescale 1ps/1ps
module coherence_tb;
  import rxe_pkg::*;

  parameter int TILES = 68;
  localparam int TIMEOUT = 2000;

  logic clk = 1'b0;
  always #339 clk = ~clk;

  logic rst_n;

  // inputs of the unit, driven at the falling edge
  logic              out_cmd_push;
  tile_fields_t      out_cmd_fields;
  logic              snoop_valid;
  logic [31:0]       snoop_tile;
  logic              west_idle;
  logic              ohq_room;
  logic              ahq_valid;
  tile_header_t      ahq_header;
  logic [7:0]        ahq_ack_stamp;
  logic [7:0]        acks_received;
  logic              deliver_room;
  logic              deliver_done;
  logic              resend_room;
  logic              fab_out_busy;
  logic              link_up;
  logic [7:0]        partner_tiles;
  logic              restart_request;
  logic              reg_req;
  logic              reg_write;
  logic [7:0]        reg_addr;
  logic [15:0]       reg_wdata;

  // outputs of the unit
  logic              out_cmd_room;
  logic              west_open;
  logic              ohq_push;
  tile_header_t      ohq_header;
  logic              ahq_pop;
  logic [7:0]        arrivals_retired;
  logic              deliver_push;
  tile_fields_t      deliver_fields;
  logic              deliver_drain;
  logic              resend_push;
  logic [31:0]       resend_tile;
  logic              core_ready;
  logic              restart_drain;
  logic              restart_ack;
  logic              reg_ack;
  logic [15:0]       reg_rdata;

  rxe_coherence #(.TILES_IN_FLIGHT(TILES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .out_cmd_push(out_cmd_push),
    .out_cmd_fields(out_cmd_fields),
    .snoop_valid(snoop_valid),
    .snoop_tile(snoop_tile),
    .out_cmd_room(out_cmd_room),
    .west_open(west_open),
    .west_idle(west_idle),
    .ohq_push(ohq_push),
    .ohq_header(ohq_header),
    .ohq_room(ohq_room),
    .ahq_valid(ahq_valid),
    .ahq_header(ahq_header),
    .ahq_ack_stamp(ahq_ack_stamp),
    .ahq_pop(ahq_pop),
    .acks_received(acks_received),
    .arrivals_retired(arrivals_retired),
    .deliver_push(deliver_push),
    .deliver_fields(deliver_fields),
    .deliver_drain(deliver_drain),
    .deliver_room(deliver_room),
    .deliver_done(deliver_done),
    .resend_push(resend_push),
    .resend_tile(resend_tile),
    .resend_room(resend_room),
    .fab_out_busy(fab_out_busy),
    .link_up(link_up),
    .partner_tiles(partner_tiles),
    .restart_request(restart_request),
    .core_ready(core_ready),
    .restart_drain(restart_drain),
    .restart_ack(restart_ack),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  int errors = 0;
  int arrival_snoop_hits = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic fail(input string message);
    $display("FAIL: %s (cycle %0d)", message, cycle);
    errors++;
  endtask

  // outgoing header queue
  tile_header_t headers [$];
  int header_total = 0;

  always @(posedge clk) begin
    if (rst_n && ohq_push) begin
      if (!ohq_room) begin
        fail("header pushed without room");
      end
      headers.push_back(ohq_header);
      header_total++;
    end
  end

  // arriving header queue
  typedef struct {
    tile_header_t header;
    logic [7:0] stamp;
  } arrival_t;

  arrival_t arrivals [$];

  always @(posedge clk) begin
    if (rst_n && ahq_pop) begin
      if (arrivals.size() == 0) begin
        fail("pop of an empty arriving header queue");
      end else begin
        void'(arrivals.pop_front());
      end
    end
  end

  always @(negedge clk) begin
    ahq_valid <= arrivals.size() != 0;
    if (arrivals.size() != 0) begin
      ahq_header <= arrivals[0].header;
      ahq_ack_stamp <= arrivals[0].stamp;
    end
  end

  // delivery queue and the fabric behind it
  typedef struct {
    tile_fields_t fields;
    logic drain;
  } delivery_t;

  delivery_t deliveries [$];
  delivery_t delivery_log [$];
  logic hold_done = 1'b0;
  logic manual_done = 1'b0;
  logic done_phase = 1'b0;

  always @(posedge clk) begin
    if (rst_n && deliver_push) begin
      if (!deliver_room) begin
        fail("delivery pushed without room");
      end
      deliveries.push_back('{deliver_fields, deliver_drain});
      delivery_log.push_back('{deliver_fields, deliver_drain});
    end
  end

  always @(negedge clk) begin
    deliver_room <= deliveries.size() < 6;
    done_phase <= ~done_phase;
    if (manual_done) begin
      // the test drives deliver_done itself
    end else if (deliver_done) begin
      deliver_done <= 1'b0;
    end else if (!hold_done && done_phase && deliveries.size() != 0) begin
      void'(deliveries.pop_front());
      deliver_done <= 1'b1;
    end
  end

  // RESEND queue
  logic [31:0] resends [$];

  always @(posedge clk) begin
    if (rst_n && resend_push) begin
      if (!resend_room) begin
        fail("RESEND pushed without room");
      end
      resends.push_back(resend_tile);
    end
  end

  // index fold of the metadata cache, used to pick tiles on distinct rows
  function automatic logic [9:0] fold(input logic [31:0] tile);
    logic [1:0] bank;
    logic [7:0] row;
    bank = 2'b00;
    for (int i = 0; i < 32; i++) begin
      if (i % 3 != 1) bank[0] = bank[0] ^ tile[i];
      if (i % 3 != 0) bank[1] = bank[1] ^ tile[i];
    end
    row = tile[9:2] ^ tile[17:10] ^ tile[25:18] ^ {2'b00, tile[31:26]};
    return {row, bank};
  endfunction

  function automatic tile_fields_t fields_of(input logic [31:0] tile);
    tile_fields_t fields;
    fields.tile = tile;
    fields.mode = tile[2:0];
    fields.sectors = 3'(tile[4:3]) + 3'd1;
    fields.clear_index = tile[8:5];
    return fields;
  endfunction

  // one command on the fabric, with an optional snoop in the same cycle
  task automatic push_command(input logic [31:0] tile, input logic with_snoop = 1'b0,
                              input logic [31:0] snooped = 32'd0);
    int waited;
    waited = 0;
    while (!(out_cmd_room && west_open)) begin
      tick();
      waited++;
      if (waited > TIMEOUT) begin
        fail("fabric never opened");
        return;
      end
    end
    out_cmd_push = 1'b1;
    out_cmd_fields = fields_of(tile);
    snoop_valid = with_snoop;
    snoop_tile = snooped;
    tick();
    out_cmd_push = 1'b0;
    snoop_valid = 1'b0;
  endtask

  task automatic snoop(input logic [31:0] tile);
    snoop_valid = 1'b1;
    snoop_tile = tile;
    tick();
    snoop_valid = 1'b0;
  endtask

  task automatic arrive(input logic [31:0] tile, input logic [7:0] version, input logic fresh,
                        input int stamp = -1);
    arrival_t arrival;
    arrival.header.fields = fields_of(tile);
    arrival.header.version = version;
    arrival.header.fresh = fresh;
    arrival.stamp = (stamp < 0) ? acks_received : 8'(stamp);
    arrivals.push_back(arrival);
  endtask

  task automatic expect_header(input logic [31:0] tile, input logic fresh, input logic [7:0] version);
    int waited;
    tile_header_t header;
    waited = 0;
    while (headers.size() == 0) begin
      tick();
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("no header for tile %h", tile));
        return;
      end
    end
    header = headers.pop_front();
    if (header.fields != fields_of(tile) || header.fresh != fresh || header.version != version) begin
      fail($sformatf("header tile %h fresh %0d version %0d, expected tile %h fresh %0d version %0d",
                     header.fields.tile, header.fresh, header.version, tile, fresh, version));
    end
  endtask

  task automatic expect_no_header(input int cycles);
    tick(cycles);
    if (headers.size() != 0) begin
      fail($sformatf("unexpected header for tile %h", headers[0].fields.tile));
      headers.delete();
    end
  endtask

  task automatic expect_delivery(input logic [31:0] tile, input logic drain);
    int waited;
    delivery_t delivery;
    waited = 0;
    while (delivery_log.size() == 0) begin
      tick();
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("no delivery for tile %h", tile));
        return;
      end
    end
    delivery = delivery_log.pop_front();
    if (delivery.fields != fields_of(tile) || delivery.drain != drain) begin
      fail($sformatf("delivery tile %h drain %0d, expected tile %h drain %0d",
                     delivery.fields.tile, delivery.drain, tile, drain));
    end
  endtask

  task automatic expect_resends(input logic [31:0] expected [$]);
    tick(40);
    if (resends != expected) begin
      fail($sformatf("RESENDs %p, expected %p", resends, expected));
    end
    resends.delete();
  endtask

  // acknowledge every header seen so far
  task automatic acknowledge_all();
    acks_received = 8'(header_total);
    tick(10);
  endtask

  task automatic wait_deliveries_done();
    int waited;
    waited = 0;
    while (deliveries.size() != 0) begin
      tick();
      waited++;
      if (waited > TIMEOUT) begin
        fail("deliveries never completed");
        return;
      end
    end
    tick(10);
  endtask

  // four-phase register access
  task automatic register_access(input logic write, input logic [7:0] address,
                                 input logic [15:0] data, output logic [15:0] result);
    int waited;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (!reg_ack) begin
      tick();
      waited++;
      if (waited > 100) begin
        fail("register access without acknowledge");
        break;
      end
    end
    result = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack) begin
      tick();
    end
  endtask

  task automatic check_register(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    register_access(1'b0, address, 16'h0000, value);
    if (value != expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    register_access(1'b1, address, data, value);
  endtask

  task automatic wait_running();
    int waited;
    waited = 0;
    while (!core_ready) begin
      tick();
      waited++;
      if (waited > 5000) begin
        fail("core_ready never rose");
        return;
      end
    end
    link_up = 1'b1;
    waited = 0;
    while (!west_open) begin
      tick();
      waited++;
      if (waited > 100) begin
        fail("west_open never rose");
        return;
      end
    end
  endtask

  // scenarios
  task automatic basic_and_same_tile();
    // a miss, then a hit
    push_command(32'h0000_1000);
    expect_header(32'h0000_1000, 1'b1, 8'd0);
    push_command(32'h0000_1000);
    expect_header(32'h0000_1000, 1'b0, 8'd1);
    acknowledge_all();

    // same tile 1, 2 and 3 cycles apart
    push_command(32'h0000_2000);
    push_command(32'h0000_2000);
    tick(1);
    push_command(32'h0000_2000);
    tick(2);
    push_command(32'h0000_2000);
    expect_header(32'h0000_2000, 1'b1, 8'd0);
    expect_header(32'h0000_2000, 1'b0, 8'd1);
    expect_header(32'h0000_2000, 1'b0, 8'd2);
    expect_header(32'h0000_2000, 1'b0, 8'd3);
    acknowledge_all();
  endtask

  task automatic snoop_same_cycle();
    logic [31:0] expected [$];
    // snoop in the cycle of the command applies, one cycle earlier does not
    push_command(32'h0000_3000, 1'b1, 32'h0000_3000);
    snoop(32'h0000_3010);
    push_command(32'h0000_3010);
    expect_header(32'h0000_3000, 1'b1, 8'd0);
    expect_header(32'h0000_3010, 1'b1, 8'd0);
    // snoop on a live outgoing entry
    push_command(32'h0000_3020);
    expect_header(32'h0000_3020, 1'b1, 8'd0);
    snoop(32'h0000_3020);
    acknowledge_all();
    expected = '{32'h0000_3000, 32'h0000_3020};
    expect_resends(expected);
  endtask

  // the replay counterexample of both protocol models, and second review case 1
  task automatic rule_two_wait();
    logic [31:0] expected [$];
    // arriving tile live with its delivery held
    hold_done = 1'b1;
    arrive(32'h0000_4000, 8'd5, 1'b0);
    expect_delivery(32'h0000_4000, 1'b0);
    push_command(32'h0000_4000);
    push_command(32'h0000_4010);
    expect_no_header(30);
    // a snoop on a command still queued behind the wait
    snoop(32'h0000_4010);
    expect_no_header(20);
    hold_done = 1'b0;
    expect_header(32'h0000_4000, 1'b0, 8'd6);
    expect_header(32'h0000_4010, 1'b1, 8'd0);
    acknowledge_all();
    expected = '{32'h0000_4010};
    expect_resends(expected);
  endtask

  task automatic ownership_error();
    push_command(32'h0000_5000);
    expect_header(32'h0000_5000, 1'b1, 8'd0);
    arrive(32'h0000_5000, 8'd3, 1'b1);
    expect_delivery(32'h0000_5000, 1'b1);
    acknowledge_all();
    wait_deliveries_done();
    // the cached version is still ours
    push_command(32'h0000_5000);
    expect_header(32'h0000_5000, 1'b0, 8'd1);
    acknowledge_all();
  endtask

  task automatic ownership_in_queue();
    // an arriving tile meets an outgoing command that has no entry yet
    hold_done = 1'b1;
    arrive(32'h0000_5400, 8'd5, 1'b0);
    expect_delivery(32'h0000_5400, 1'b0);
    push_command(32'h0000_5400);
    push_command(32'h0000_5410);
    tick(10);
    arrive(32'h0000_5410, 8'd2, 1'b1);
    expect_delivery(32'h0000_5410, 1'b1);
    expect_no_header(10);
    hold_done = 1'b0;
    expect_header(32'h0000_5400, 1'b0, 8'd6);
    expect_header(32'h0000_5410, 1'b1, 8'd0);
    acknowledge_all();
    wait_deliveries_done();
  endtask

  // a snoop some cycles before or after the acknowledgement that retires its tile
  task automatic snoop_against_retirement(input int offset, input logic [31:0] tile);
    logic [31:0] expected [$];
    push_command(tile);
    expect_header(tile, 1'b1, 8'd0);
    tick(5);
    if (offset < 0) begin
      snoop(tile);
      tick(-offset - 1);
      acks_received = acks_received + 8'd1;
    end else begin
      acks_received = acks_received + 8'd1;
      tick(offset);
      snoop(tile);
    end
    // The crossed count is registered once more before retirement, so a
    // snoop in the cycle that the count steps still finds the entry live.
    if (offset < 1) begin
      expected = '{tile};
    end
    expect_resends(expected);
  endtask

  // a command accepted for a tile supersedes the stale flags and RESENDs of
  // older copies of it (a counterexample of the message model)
  task automatic superseded_resend();
    logic [31:0] none [$];
    logic [31:0] expected [$];
    push_command(32'h0000_c000);
    expect_header(32'h0000_c000, 1'b1, 8'd0);
    snoop(32'h0000_c000);
    tick(3);
    push_command(32'h0000_c000);
    expect_header(32'h0000_c000, 1'b0, 8'd1);
    acknowledge_all();
    expect_resends(none);

    push_command(32'h0000_c010);
    expect_header(32'h0000_c010, 1'b1, 8'd0);
    snoop(32'h0000_c010);
    tick(3);
    push_command(32'h0000_c010, 1'b1, 32'h0000_c010);
    expect_header(32'h0000_c010, 1'b0, 8'd1);
    acknowledge_all();
    expected = '{32'h0000_c010};
    expect_resends(expected);

    // the older command still queued behind a rule 2 wait
    hold_done = 1'b1;
    arrive(32'h0000_c030, 8'd5, 1'b0);
    expect_delivery(32'h0000_c030, 1'b0);
    push_command(32'h0000_c030);
    push_command(32'h0000_c040);
    snoop(32'h0000_c040);
    tick(3);
    push_command(32'h0000_c040);
    expect_no_header(10);
    hold_done = 1'b0;
    expect_header(32'h0000_c030, 1'b0, 8'd6);
    expect_header(32'h0000_c040, 1'b1, 8'd0);
    expect_header(32'h0000_c040, 1'b0, 8'd1);
    acknowledge_all();
    expect_resends(none);
    wait_deliveries_done();

    resend_room = 1'b0;
    push_command(32'h0000_c020);
    expect_header(32'h0000_c020, 1'b1, 8'd0);
    snoop(32'h0000_c020);
    tick(3);
    acknowledge_all();
    push_command(32'h0000_c020);
    expect_header(32'h0000_c020, 1'b0, 8'd1);
    resend_room = 1'b1;
    acknowledge_all();
    expect_resends(none);
  endtask

  task automatic stale_version();
    arrive(32'h0000_6000, 8'd4, 1'b0);
    expect_delivery(32'h0000_6000, 1'b0);
    wait_deliveries_done();
    arrive(32'h0000_6000, 8'd4, 1'b0);
    expect_delivery(32'h0000_6000, 1'b1);
    arrive(32'h0000_6000, 8'd3, 1'b0);
    expect_delivery(32'h0000_6000, 1'b1);
    arrive(32'h0000_6000, 8'd5, 1'b0);
    expect_delivery(32'h0000_6000, 1'b0);
    wait_deliveries_done();
    push_command(32'h0000_6000);
    expect_header(32'h0000_6000, 1'b0, 8'd6);
    acknowledge_all();
  endtask

  // second review case 5, also a counterexample of both protocol models
  task automatic two_arriving_copies();
    // cached version 5, then fresh version 0 still live, then version 1
    arrive(32'h0000_7000, 8'd5, 1'b0);
    expect_delivery(32'h0000_7000, 1'b0);
    wait_deliveries_done();
    hold_done = 1'b1;
    arrive(32'h0000_7000, 8'd0, 1'b1);
    arrive(32'h0000_7000, 8'd1, 1'b0);
    arrive(32'h0000_7000, 8'd0, 1'b0);
    expect_delivery(32'h0000_7000, 1'b0);
    expect_delivery(32'h0000_7000, 1'b0);
    expect_delivery(32'h0000_7000, 1'b1);
    hold_done = 1'b0;
    wait_deliveries_done();
    push_command(32'h0000_7000);
    expect_header(32'h0000_7000, 1'b0, 8'd2);
    acknowledge_all();
  endtask

  // a header one cycle behind a drained copy of its tile takes that copy's
  // reference while the decision is still on its way into the entry
  task automatic back_to_back_copies();
    arrive(32'h0000_d000, 8'd5, 1'b0);
    expect_delivery(32'h0000_d000, 1'b0);
    wait_deliveries_done();
    arrive(32'h0000_d000, 8'd3, 1'b0);
    arrive(32'h0000_d000, 8'd4, 1'b0);
    expect_delivery(32'h0000_d000, 1'b1);
    expect_delivery(32'h0000_d000, 1'b1);
    wait_deliveries_done();
  endtask

  // a snoop some cycles around the completion of an arriving tile: the cached
  // entry is invalidated exactly when the snoop is compared while the entry
  // is live, that is when it is driven before the completion pulse
  task automatic snoop_against_arrival(input int offset, input logic [31:0] tile);
    hold_done = 1'b1;
    arrive(tile, 8'd7, 1'b0);
    expect_delivery(tile, 1'b0);
    tick(4);
    manual_done = 1'b1;
    hold_done = 1'b0;
    if (offset < 0) begin
      snoop(tile);
      tick(-offset - 1);
    end
    deliver_done = 1'b1;
    void'(deliveries.pop_front());
    if (offset == 0) begin
      snoop_valid = 1'b1;
      snoop_tile = tile;
    end
    tick();
    deliver_done = 1'b0;
    snoop_valid = 1'b0;
    if (offset > 0) begin
      tick(offset - 1);
      snoop(tile);
    end
    tick(10);
    manual_done = 1'b0;
    push_command(tile);
    if (offset < 0) begin
      arrival_snoop_hits++;
      expect_header(tile, 1'b1, 8'd0);
    end else begin
      expect_header(tile, 1'b0, 8'd8);
    end
    acknowledge_all();
  endtask

  task automatic stamp_mask();
    push_command(32'h0000_8000);
    expect_header(32'h0000_8000, 1'b1, 8'd0);
    // The partner acknowledged our tile in the beat that returns it. The header is searched before that
    // acknowledgement has crossed, with our copy left out of its owner search, so the tile is delivered.
    arrive(32'h0000_8000, 8'd9, 1'b0, int'(8'(header_total)));
    expect_delivery(32'h0000_8000, 1'b0);
    wait_deliveries_done();
    acknowledge_all();
  endtask

  task automatic stamp_ahead();
    // Two of our tiles are live and the partner acknowledges the first in the beat of a header, whose stamp
    // the crossed count has not reached. Retirement follows the stamp that far and no further.
    push_command(32'h0000_8100);
    push_command(32'h0000_8110);
    expect_header(32'h0000_8100, 1'b1, 8'd0);
    expect_header(32'h0000_8110, 1'b1, 8'd0);
    arrive(32'h0000_8200, 8'd0, 1'b1, int'(8'(header_total - 1)));
    expect_delivery(32'h0000_8200, 1'b0);
    wait_deliveries_done();
    tick(20);
    check_register(REG_OUT_LIVE, 16'd1);
    acknowledge_all();
    check_register(REG_OUT_LIVE, 16'd0);
  endtask

  task automatic snoop_on_arriving();
    // a snoop cancels the metadata write and invalidates the entry
    hold_done = 1'b1;
    arrive(32'h0000_9000, 8'd7, 1'b0);
    expect_delivery(32'h0000_9000, 1'b0);
    snoop(32'h0000_9000);
    hold_done = 1'b0;
    wait_deliveries_done();
    push_command(32'h0000_9000);
    expect_header(32'h0000_9000, 1'b1, 8'd0);
    acknowledge_all();
  endtask

  task automatic tile_limit();
    write_register(REG_OUT_TILE_LIMIT, 16'd2);
    push_command(32'h0000_a000);
    push_command(32'h0000_a010);
    push_command(32'h0000_a020);
    expect_header(32'h0000_a000, 1'b1, 8'd0);
    expect_header(32'h0000_a010, 1'b1, 8'd0);
    expect_no_header(40);
    check_register(REG_OUT_LIVE, 16'd2);
    acks_received = acks_received + 8'd1;
    expect_header(32'h0000_a020, 1'b1, 8'd0);
    write_register(REG_OUT_TILE_LIMIT, 16'(TILES));
    acknowledge_all();
    check_register(REG_OUT_LIVE, 16'd0);
  endtask

  task automatic restart();
    longint start;
    longint waited;
    start = cycle;
    link_up = 1'b0;
    tick(4);
    if (core_ready || west_open || !restart_drain) begin
      fail("restart not started");
    end
    check_register(REG_CORE_STATUS, 16'h0002);
    while (!core_ready) begin
      tick();
    end
    waited = cycle - start;
    if (waited < 256) begin
      fail($sformatf("sweep took %0d cycles", waited));
    end
    if (restart_drain) begin
      fail("restart_drain still high after the sweep");
    end
    wait_running();
    check_register(REG_CORE_STATUS, 16'h0005);
    // the cache was swept
    push_command(32'h0000_1000);
    expect_header(32'h0000_1000, 1'b1, 8'd0);
    acknowledge_all();
  endtask

  // The link side's restart request holds the core in STOP, answered, until
  // it falls, and sends a core waiting in READY back to STOP
  task automatic hold_in_stop(input string what);
    longint start;
    tick(2);
    if (core_ready || !restart_drain || !restart_ack) begin
      fail($sformatf("%s: no answer from STOP to the restart request", what));
    end
    tick(100);
    if (core_ready || !restart_ack) begin
      fail($sformatf("%s: left STOP while the restart request stood", what));
    end
    check_register(REG_CORE_STATUS, 16'h0002);
    restart_request = 1'b0;
    start = cycle;
    tick(2);
    if (restart_ack) begin
      fail($sformatf("%s: answer still up after the request fell", what));
    end
    while (!core_ready && cycle - start < 5000) begin
      tick();
    end
    if (cycle - start < 256) begin
      fail($sformatf("%s: core ready %0d cycles after the request fell", what, cycle - start));
    end
    wait_running();
    check_register(REG_CORE_STATUS, 16'h0005);
  endtask

  task automatic requested_restart();
    // link_up falls with the request already up
    restart_request = 1'b1;
    link_up = 1'b0;
    hold_in_stop("request with link_up falling");

    // the request comes while the core waits in READY
    link_up = 1'b0;
    tick(4);
    while (!core_ready) begin
      tick();
    end
    tick(20);
    restart_request = 1'b1;
    hold_in_stop("request in READY");
    push_command(32'h0000_1010);
    expect_header(32'h0000_1010, 1'b1, 8'd0);
    acknowledge_all();
  endtask

  // random outgoing traffic against arriving traffic on other rows
  task automatic random_traffic(input int commands);
    logic [31:0] outgoing_tiles [8];
    logic [31:0] arriving_tiles [8];
    logic [9:0] used [$];
    logic [31:0] candidate;
    int expected_version [8];
    int pushed [$];
    int count;
    int index;
    logic [7:0] arriving_version [8];
    logic pushing;

    count = 0;
    candidate = 32'h0001_0000;
    while (count < 16) begin
      candidate = candidate + 32'd240;
      if (!(fold(candidate) inside {used})) begin
        used.push_back(fold(candidate));
        if (count < 8) outgoing_tiles[count] = candidate;
        else arriving_tiles[count - 8] = candidate;
        count++;
      end
    end
    for (int i = 0; i < 8; i++) begin
      expected_version[i] = -1;
      arriving_version[i] = 8'd0;
    end

    pushing = 1'b1;
    fork
      begin
        int pick;
        for (int n = 0; n < commands; n++) begin
          pick = $urandom_range(0, 7);
          push_command(outgoing_tiles[pick], $urandom_range(0, 9) == 0, outgoing_tiles[$urandom_range(0, 7)]);
          pushed.push_back(pick);
          if ($urandom_range(0, 2) == 0) tick($urandom_range(0, 3));
        end
        pushing = 1'b0;
      end
      begin
        int other;
        for (int n = 0; n < commands / 2; n++) begin
          other = $urandom_range(0, 7);
          arrive(arriving_tiles[other], arriving_version[other], 1'b0);
          arriving_version[other] = arriving_version[other] + 8'd1;
          tick($urandom_range(0, 4));
        end
      end
      begin
        for (int n = 0; n < commands * 3 || pushing; n++) begin
          ohq_room = $urandom_range(0, 7) != 0;
          if (header_total - int'(acks_received) > TILES / 4 || $urandom_range(0, 5) == 0) begin
            acks_received = acks_received + 8'(header_total - int'(acks_received) > 0);
          end
          tick();
        end
        ohq_room = 1'b1;
      end
    join

    while (pushed.size() != 0) begin
      index = pushed.pop_front();
      if (expected_version[index] < 0) begin
        expect_header(outgoing_tiles[index], 1'b1, 8'd0);
        expected_version[index] = 1;
      end else begin
        expect_header(outgoing_tiles[index], 1'b0, 8'(expected_version[index]));
        expected_version[index] = expected_version[index] + 1;
      end
    end
    acknowledge_all();
    wait_deliveries_done();
    delivery_log.delete();
    resends.delete();
  endtask

  initial begin
    rst_n = 1'b0;
    out_cmd_push = 1'b0;
    out_cmd_fields = '0;
    snoop_valid = 1'b0;
    snoop_tile = '0;
    west_idle = 1'b1;
    ohq_room = 1'b1;
    acks_received = 8'd0;
    deliver_done = 1'b0;
    resend_room = 1'b1;
    fab_out_busy = 1'b0;
    link_up = 1'b0;
    partner_tiles = 8'(TILES);
    restart_request = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    tick(8);
    rst_n = 1'b1;

    wait_running();
    check_register(REG_CORE_STATUS, 16'h0005);
    check_register(REG_OUT_TILE_LIMIT, 16'(TILES));

    basic_and_same_tile();
    snoop_same_cycle();
    rule_two_wait();
    ownership_error();
    ownership_in_queue();
    for (int offset = -3; offset <= 1; offset++) begin
      snoop_against_retirement(offset, 32'h0000_b000 + 32'(offset + 3) * 32'h10);
    end
    superseded_resend();
    stale_version();
    two_arriving_copies();
    stamp_mask();
    stamp_ahead();
    back_to_back_copies();
    for (int offset = -2; offset <= 2; offset++) begin
      snoop_against_arrival(offset, 32'h0000_e000 + 32'(offset + 2) * 32'h10);
    end
    snoop_on_arriving();
    tile_limit();

    check_register(REG_OWNERSHIP_ERRORS, 16'd2);
    check_register(REG_STALE_DROPS, 16'd5);
    check_register(REG_RESENDS, 16'd8);
    check_register(REG_SNOOP_HITS, 16'(13 + arrival_snoop_hits));
    write_register(REG_OWNERSHIP_ERRORS, 16'd0);
    check_register(REG_OWNERSHIP_ERRORS, 16'd0);
    check_register(REG_ARR_LIVE, 16'd0);

    restart();
    requested_restart();
    random_traffic(600);
    check_register(REG_OUT_LIVE, 16'd0);
    check_register(REG_ARR_LIVE, 16'd0);

    if (headers.size() != 0 || delivery_log.size() != 0) begin
      fail("unchecked headers or deliveries left");
    end
    if (errors == 0) begin
      $display("PASS coherence_tb");
    end else begin
      $error("FAIL coherence_tb: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(50ms);
    $error("FAIL coherence_tb: watchdog");
    $finish;
  end

endmodule
