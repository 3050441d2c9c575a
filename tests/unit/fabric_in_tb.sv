// Unit testbench of rxe_fabric_in: commands, sector ownership, snoops, ready rules and the close at a tile boundary
`timescale 1ps/1fs
module fabric_in_tb;

  import rxe_pkg::*;

  localparam realtime HALF = 338.95ps;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fab_in_valid = 1'b0;
  logic         fab_in_ready;
  logic [63:0]  fab_in_cmd = '0;
  logic [511:0] fab_in_data = '0;
  logic         fab_snoop_valid = 1'b0;
  logic [31:0]  fab_snoop_tile = '0;
  logic         out_cmd_push;
  tile_fields_t out_cmd_fields;
  logic         snoop_valid;
  logic [31:0]  snoop_tile;
  logic         out_cmd_room = 1'b1;
  logic         west_open = 1'b0;
  logic         restart_drain = 1'b0;
  logic         west_idle;
  logic         sector_write;
  logic [511:0] sector_data;
  logic [7:0]   buffer_free = 8'd128;

  rxe_fabric_in dut (
    .clk(clk),
    .rst_n(rst_n),
    .fab_in_valid(fab_in_valid),
    .fab_in_ready(fab_in_ready),
    .fab_in_cmd(fab_in_cmd),
    .fab_in_data(fab_in_data),
    .fab_snoop_valid(fab_snoop_valid),
    .fab_snoop_tile(fab_snoop_tile),
    .out_cmd_push(out_cmd_push),
    .out_cmd_fields(out_cmd_fields),
    .snoop_valid(snoop_valid),
    .snoop_tile(snoop_tile),
    .out_cmd_room(out_cmd_room),
    .west_open(west_open),
    .restart_drain(restart_drain),
    .west_idle(west_idle),
    .sector_write(sector_write),
    .sector_data(sector_data),
    .buffer_free(buffer_free)
  );

  always #(HALF) clk = ~clk;

  function automatic logic [511:0] sector(input logic [31:0] tile, input int index);
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = (tile * 32'h9e3779b1) ^ (index << 28) ^ (word << 20);
    end
    return value;
  endfunction

  int errors = 0;

  // fabric: tiles in order, each sector after its command
  int          next_tile = 1;
  logic [2:0]  queued_sectors [$];
  logic [31:0] queued_tiles [$];
  logic [31:0] sector_tiles [$];
  int          sector_index [$];
  int          sent_owed = 0;
  bit          offering = 1'b0;
  bit          ahead = 1'b0;
  int          valid_percent = 90;
  int          bad_percent = 0;

  function automatic void make_tile();
    logic [2:0] count;
    count = 3'($urandom_range(0, 4));
    queued_tiles.push_back(32'(next_tile));
    queued_sectors.push_back(count);
    for (int index = 0; index < int'(count); index++) begin
      sector_tiles.push_back(32'(next_tile));
      sector_index.push_back(index);
    end
    next_tile++;
  endfunction

  // expected outputs, in order
  logic [41:0]  expected_commands [$];
  logic [511:0] expected_sectors [$];
  logic [31:0]  expected_snoops [$];

  logic [63:0]  offer_cmd;
  logic [511:0] offer_data;
  bit           have_offer = 1'b0;
  int           offer_owed;
  logic [41:0]  offer_command;
  bit           offer_pushes;
  bit           offer_writes;

  // build one transfer and what the engine must do with it
  function automatic void build();
    bit send_command;
    bit send_sector;
    offer_cmd = '0;
    offer_data = '0;
    offer_owed = 0;
    offer_pushes = 1'b0;
    offer_writes = 1'b0;
    while (queued_tiles.size() < 4) begin
      make_tile();
    end
    if ($urandom_range(1, 100) <= bad_percent) begin
      // a command the fabric must not send, or a sector with no owner
      case ($urandom_range(0, 2))
        0: offer_cmd = {1'b1, 1'b0, OP_RESEND, 18'd0, 42'($urandom())};
        1: offer_cmd = {1'b1, 1'b0, OP_TILE, 18'd0, 4'd0, 3'd6, 35'($urandom())};
        default: begin
          if (sent_owed == 0) begin
            offer_cmd = {1'b0, 1'b1, 62'd0};
            offer_data = sector(32'hdead, 0);
          end
        end
      endcase
      return;
    end
    send_sector = (sector_tiles.size() != 0) && (sent_owed > 0);
    send_command = !send_sector
                 || (ahead ? (sent_owed < 6) : (queued_sectors[0] == 3'd0));
    if (send_command) begin
      offer_cmd[C_COMMAND_VALID] = 1'b1;
      offer_cmd[C_OPCODE_LSB +: 2] = OP_TILE;
      offer_cmd[F_SECTORS_LSB +: 3] = queued_sectors[0];
      offer_cmd[F_MODE_LSB +: 3] = 3'(next_tile);
      offer_cmd[F_TILE_LSB +: 32] = queued_tiles[0];
      offer_owed += int'(queued_sectors[0]);
      offer_command = offer_cmd[41:0];
      offer_pushes = 1'b1;
      if (!send_sector && (queued_sectors[0] != 3'd0)) begin
        send_sector = 1'b1;
      end
    end
    if (send_sector) begin
      offer_cmd[C_SECTOR_VALID] = 1'b1;
      offer_data = sector(sector_tiles[0], sector_index[0]);
      offer_owed -= 1;
      offer_writes = 1'b1;
    end
  endfunction

  function automatic void commit();
    if (offer_pushes) begin
      void'(queued_tiles.pop_front());
      void'(queued_sectors.pop_front());
      expected_commands.push_back(offer_command);
    end
    if (offer_writes) begin
      void'(sector_tiles.pop_front());
      void'(sector_index.pop_front());
      expected_sectors.push_back(offer_data);
    end
    sent_owed += offer_owed;
  endfunction

  // coherence and buffer models
  int  held = 0;
  int  held_before = 0;
  int  free_percent = 50;
  int  room_low_pushes = 0;
  bit  room_seen_low = 1'b0;
  bit  open_before = 1'b0;
  bit  open_earlier = 1'b0;
  int  taken = 0;
  int  taken_closed = 0;
  bit  buffer_full = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      fab_in_valid <= 1'b0;
    end else begin
      open_earlier = open_before;
      open_before = west_open;
      // transfer at this edge
      if (fab_in_valid && fab_in_ready) begin
        taken++;
        if (!open_earlier) begin
          taken_closed++;
          if (sent_owed == 0) begin
            errors++;
            $error("transfer taken past the tile boundary while closed");
          end
        end
        commit();
        have_offer = 1'b0;
      end
      if (!have_offer && offering && ($urandom_range(1, 100) <= valid_percent)) begin
        build();
        have_offer = 1'b1;
      end
      fab_in_valid <= have_offer;
      fab_in_cmd <= have_offer ? offer_cmd : 64'd0;
      fab_in_data <= offer_data;
    end

    // pushes and writes
    held_before = held;
    if (out_cmd_push) begin
      if (expected_commands.size() == 0) begin
        errors++;
        $error("unexpected push %h", out_cmd_fields);
      end else begin
        if (out_cmd_fields !== tile_fields_t'(expected_commands[0])) begin
          errors++;
          $error("push %h, expected %h", out_cmd_fields, expected_commands[0]);
        end
        void'(expected_commands.pop_front());
      end
      if (room_seen_low) begin
        room_low_pushes++;
      end
    end
    if (sector_write && restart_drain) begin
      errors++;
      $error("sector written in a restart");
    end
    if (sector_write) begin
      held++;
      if (expected_sectors.size() == 0) begin
        errors++;
        $error("unexpected sector write");
      end else begin
        if (sector_data !== expected_sectors[0]) begin
          errors++;
          $error("sector write with wrong data");
        end
        void'(expected_sectors.pop_front());
      end
    end
    if (held > 128) begin
      errors++;
      $error("%0d sectors in a buffer of 128", held);
    end

    // the buffer frees sectors at random; its free count lags its own edge
    if (held > 0 && ($urandom_range(1, 100) <= free_percent)) begin
      held--;
    end
    buffer_free <= buffer_full ? 8'd0 : 8'(128 - held_before);

    // at most three pushes after room falls
    if (out_cmd_room) begin
      room_seen_low = 1'b0;
      room_low_pushes = 0;
    end else begin
      room_seen_low = 1'b1;
    end
    if (room_low_pushes > 3) begin
      errors++;
      $error("%0d pushes after out_cmd_room fell", room_low_pushes);
    end
  end

  // snoops are registered and passed on
  always @(posedge clk) begin
    if (snoop_valid) begin
      if (expected_snoops.size() == 0 || snoop_tile !== expected_snoops[0]) begin
        errors++;
        $error("snoop %h out of order", snoop_tile);
      end else begin
        void'(expected_snoops.pop_front());
      end
    end
    if (rst_n && $urandom_range(0, 3) == 0) begin
      fab_snoop_valid <= 1'b1;
      fab_snoop_tile <= $urandom();
    end else begin
      fab_snoop_valid <= 1'b0;
    end
    if (fab_snoop_valid) begin
      expected_snoops.push_back(fab_snoop_tile);
    end
  end

  // west_idle means nothing owed and nothing more taken
  logic idle_last = 1'b0;
  always @(posedge clk) begin
    if (west_idle && (sent_owed != 0 || fab_in_ready)) begin
      errors++;
      $error("west_idle with %0d sectors owed, ready %0d", sent_owed, fab_in_ready);
    end
    idle_last <= west_idle;
  end

  task automatic phase(int cycles, bit open, int room_percent, int free_rate, bit ahead_mode);
    ahead = ahead_mode;
    free_percent = free_rate;
    repeat (cycles) begin
      @(posedge clk);
      west_open <= open;
      out_cmd_room <= $urandom_range(1, 100) <= room_percent;
    end
  endtask

  task automatic close_and_wait(string what);
    int waited;
    waited = 0;
    ahead = 1'b0;
    @(posedge clk);
    west_open <= 1'b0;
    out_cmd_room <= 1'b1;
    while (!west_idle) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        errors++;
        $error("%s: west_idle never rose", what);
        return;
      end
    end
    repeat (20) @(posedge clk);
    if (!west_idle || fab_in_ready) begin
      errors++;
      $error("%s: ready rose while closed and idle", what);
    end
  endtask

  // A restart closes the edge with neither command room nor buffer room. The
  // owed sectors are still taken, and dropped rather than written.
  task automatic restart_and_wait(string what);
    int waited;
    waited = 0;
    ahead = 1'b0;
    @(posedge clk);
    west_open <= 1'b0;
    restart_drain <= 1'b1;
    out_cmd_room <= 1'b0;
    buffer_full = 1'b1;
    while (!west_idle) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        errors++;
        $error("%s: west_idle never rose", what);
        break;
      end
    end
    repeat (20) @(posedge clk);
    if (!west_idle || fab_in_ready) begin
      errors++;
      $error("%s: ready rose in the restart while idle", what);
    end
    expected_sectors.delete();
    restart_drain <= 1'b0;
    out_cmd_room <= 1'b1;
    buffer_full = 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    offering = 1'b1;
    repeat (4) @(posedge clk);

    phase(2000, 1'b1, 100, 100, 1'b0);
    phase(2000, 1'b1, 70, 30, 1'b0);
    phase(2000, 1'b1, 100, 100, 1'b1);
    bad_percent = 5;
    phase(2000, 1'b1, 80, 60, 1'b0);
    bad_percent = 0;
    close_and_wait("close from a normal stream");
    phase(2000, 1'b1, 100, 100, 1'b0);
    // close while commands run ahead of their sectors: the close waits for
    // the fabric to reach a boundary
    phase(500, 1'b1, 100, 100, 1'b1);
    close_and_wait("close after commands ran ahead");
    phase(1000, 1'b1, 100, 100, 1'b0);

    // many short closes in mid-tile
    valid_percent = 100;
    repeat (60) begin
      phase($urandom_range(5, 40), 1'b1, 100, 100, 1'b0);
      close_and_wait("short close");
    end
    valid_percent = 90;

    // restarts in mid-tile with the command queue and the buffer full
    valid_percent = 100;
    repeat (20) begin
      phase($urandom_range(5, 40), 1'b1, 100, 100, 1'b0);
      restart_and_wait("restart");
    end
    valid_percent = 90;

    // throughput with everything open
    begin
      int taken_before;
      valid_percent = 100;
      taken_before = taken;
      phase(1000, 1'b1, 100, 100, 1'b1);
      if (taken - taken_before < 990) begin
        errors++;
        $error("only %0d transfers taken in 1000 open cycles", taken - taken_before);
      end
    end

    offering = 1'b0;
    repeat (50) @(posedge clk);
    if (expected_commands.size() != 0 || expected_sectors.size() != 0) begin
      errors++;
      $error("%0d commands and %0d sectors never came out", expected_commands.size(), expected_sectors.size());
    end
    $display("%0d transfers taken, %0d while closed", taken, taken_closed);

    if (errors == 0) begin
      $display("PASS fabric_in_tb");
    end else begin
      $error("FAIL fabric_in_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(1ms);
    $error("FAIL fabric_in_tb: watchdog");
    $finish;
  end

endmodule
