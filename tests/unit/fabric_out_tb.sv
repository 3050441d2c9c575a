// Unit testbench of rxe_fabric_out with a real arriving tile buffer: order, data, completions, drains, RESEND, restart
`timescale 1ps/1fs
module fabric_out_tb;

  import rxe_pkg::*;

  localparam realtime CORE_HALF = 338.95ps;
  localparam realtime LINK_HALF = 312.5ps;

  logic         core_clk = 1'b0;
  logic         link_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         link_rst_n = 1'b0;
  logic         fab_out_valid;
  logic         fab_out_ready = 1'b0;
  logic [63:0]  fab_out_cmd;
  logic [511:0] fab_out_data;
  logic         deliver_push = 1'b0;
  tile_fields_t deliver_fields = '0;
  logic         deliver_drain = 1'b0;
  logic         deliver_room;
  logic         deliver_done;
  logic         resend_push = 1'b0;
  logic [31:0]  resend_tile = '0;
  logic         resend_room;
  logic         command_push = 1'b0;
  logic [31:0]  command_tile = '0;
  logic         fab_out_busy;
  logic         restart_drain = 1'b0;
  logic         link_up = 1'b1;
  logic [7:0]   buffer_filled;
  logic [7:0]   buffer_written;
  logic         buffer_read;
  logic [2:0]   buffer_skip;
  logic         buffer_drain;
  logic [511:0] buffer_data;
  logic         sector_write = 1'b0;
  logic [511:0] sector_data = '0;

  rxe_fabric_out dut (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .fab_out_valid(fab_out_valid),
    .fab_out_ready(fab_out_ready),
    .fab_out_cmd(fab_out_cmd),
    .fab_out_data(fab_out_data),
    .deliver_push(deliver_push),
    .deliver_fields(deliver_fields),
    .deliver_drain(deliver_drain),
    .deliver_room(deliver_room),
    .deliver_done(deliver_done),
    .resend_push(resend_push),
    .resend_tile(resend_tile),
    .resend_room(resend_room),
    .fab_out_busy(fab_out_busy),
    .restart_drain(restart_drain),
    .link_up(link_up),
    .command_push(command_push),
    .command_tile(command_tile),
    .buffer_written(buffer_written),
    .buffer_read(buffer_read),
    .buffer_skip(buffer_skip),
    .buffer_drain(buffer_drain),
    .buffer_data(buffer_data)
  );

  rxe_tile_buffer u_buffer (
    .write_clk(link_clk),
    .write_rst_n(link_rst_n),
    .write(sector_write),
    .write_data(sector_data),
    .write_free(),
    .write_read_count(),
    .read_clk(core_clk),
    .read_rst_n(core_rst_n),
    .read(buffer_read),
    .skip(buffer_skip),
    .drain(buffer_drain),
    .read_filled(buffer_filled),
    .read_written(buffer_written),
    .read_data(buffer_data)
  );

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(211.7ps);
    forever #(LINK_HALF) link_clk = ~link_clk;
  end

  function automatic logic [511:0] sector(input logic [31:0] tile, input int index);
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = (tile * 32'h9e3779b1) ^ (index << 28) ^ (word << 20);
    end
    return value;
  endfunction

  int errors = 0;

  // tiles of the current batch, in arrival order
  logic [31:0] tile_address [$];
  logic [2:0]  tile_sectors [$];
  bit          tile_drained [$];
  bit          tile_complete [$];
  int          tile_end [$];
  int          tiles_made = 0;
  int          sectors_made = 0;
  int          batch_tile = 0;

  function automatic void make_tile(int drain_percent);
    logic [31:0] address;
    logic [2:0]  count;
    address = 32'h4000_0000 + 32'(tiles_made);
    count = 3'($urandom_range(0, 4));
    tile_address.push_back(address);
    tile_sectors.push_back(count);
    tile_drained.push_back($urandom_range(1, 100) <= drain_percent);
    tile_complete.push_back(1'b0);
    sectors_made += int'(count);
    tile_end.push_back(sectors_made);
    tiles_made++;
  endfunction

  // producer: writes each tile's sectors into the buffer in order
  int  written = 0;
  int  write_tile = 0;
  int  write_index = 0;
  bit  producing = 1'b0;
  int  write_percent = 80;

  always @(posedge link_clk) begin
    if (sector_write) begin
      written++;
    end
    sector_write <= 1'b0;
    if (producing && (written + int'(sector_write) - consumed_seen < 120) && ($urandom_range(1, 100) <= write_percent)) begin
      while (write_tile < tile_sectors.size() && write_index >= int'(tile_sectors[write_tile])) begin
        write_tile++;
        write_index = 0;
      end
      if (write_tile < tile_sectors.size()) begin
        sector_write <= 1'b1;
        sector_data <= sector(tile_address[write_tile], write_index);
        write_index++;
      end
    end
  end

  // sectors read so far, seen from the producer, to keep it within the buffer
  int consumed_seen = 0;

  // coherence: delivery pushes in order, RESEND pushes at random
  int  push_tile = 0;
  bit  pushing = 1'b0;
  int  resend_percent = 0;
  int  resends_pushed = 0;
  logic [31:0] resends_expected [$];

  always @(posedge core_clk) begin
    deliver_push <= 1'b0;
    resend_push <= 1'b0;
    if (core_rst_n && pushing && deliver_room && push_tile < tile_sectors.size() && $urandom_range(0, 3) != 0) begin
      deliver_push <= 1'b1;
      deliver_fields <= '{clear_index: 4'(push_tile), sectors: tile_sectors[push_tile], mode: 3'd3,
                          tile: tile_address[push_tile]};
      deliver_drain <= tile_drained[push_tile];
      push_tile++;
    end
    if (core_rst_n && pushing && resend_room && ($urandom_range(1, 1000) <= resend_percent)) begin
      resend_push <= 1'b1;
      resend_tile <= 32'h5000_0000 + 32'(resends_pushed);
      resends_expected.push_back(32'h5000_0000 + 32'(resends_pushed));
      resends_pushed++;
    end
  end

  // fabric side: parse fab_out by the ownership rule
  int          out_tile = 0;
  int          lacking_tile [$];
  int          lacking_left [$];
  int          lacking_index [$];
  int          completed = 0;
  int          dones = 0;
  int          sectors_out = 0;
  int          ready_percent = 100;
  bit          held_valid = 1'b0;
  logic [63:0] held_cmd;
  logic [511:0] held_data;
  bit          restarting = 1'b0;

  // tiles complete in delivery order: a drained tile once its sectors are
  // written and every earlier tile has completed
  function automatic int complete_prefix();
    while (completed < tile_sectors.size()
           && (tile_complete[completed] || (tile_drained[completed] && written >= tile_end[completed]))) begin
      completed++;
    end
    return completed;
  endfunction

  task automatic take_transfer();
    logic [63:0] command;
    command = fab_out_cmd;
    if (command[C_COMMAND_VALID] && command[C_OPCODE_LSB +: 2] == OP_RESEND) begin
      if (resends_expected.size() == 0 || command[31:0] !== resends_expected[0] || command[59:32] != 0) begin
        errors++;
        $error("RESEND %h out of order", command[31:0]);
      end else begin
        void'(resends_expected.pop_front());
      end
    end else if (command[C_COMMAND_VALID]) begin
      if (restarting && !fab_out_busy) begin
        errors++;
        $error("tile started during the restart");
      end
      while (out_tile < tile_sectors.size() && tile_drained[out_tile]) begin
        out_tile++;
      end
      if (out_tile >= tile_sectors.size() || command[31:0] !== tile_address[out_tile]
          || command[F_SECTORS_LSB +: 3] != tile_sectors[out_tile] || command[41:38] != 4'(out_tile)) begin
        errors++;
        $error("TILE %h out of order", command[31:0]);
      end else begin
        if (written < tile_end[out_tile]) begin
          errors++;
          $error("tile %h started before its sectors were in the buffer", command[31:0]);
        end
        if (tile_sectors[out_tile] == 3'd0) begin
          tile_complete[out_tile] = 1'b1;
        end else begin
          lacking_tile.push_back(out_tile);
          lacking_left.push_back(int'(tile_sectors[out_tile]));
          lacking_index.push_back(0);
        end
      end
      out_tile++;
    end
    if (command[C_SECTOR_VALID]) begin
      sectors_out++;
      if (lacking_tile.size() == 0) begin
        errors++;
        $error("sector with no tile lacking one");
      end else begin
        if (fab_out_data !== sector(tile_address[lacking_tile[0]], lacking_index[0])) begin
          errors++;
          $error("tile %h sector %0d: wrong data", tile_address[lacking_tile[0]], lacking_index[0]);
        end
        lacking_index[0]++;
        lacking_left[0]--;
        if (lacking_left[0] == 0) begin
          tile_complete[lacking_tile[0]] = 1'b1;
          void'(lacking_tile.pop_front());
          void'(lacking_left.pop_front());
          void'(lacking_index.pop_front());
        end
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      // an offer stays until taken
      if (held_valid && (!fab_out_valid || fab_out_cmd !== held_cmd
                         || (held_cmd[C_SECTOR_VALID] && fab_out_data !== held_data))) begin
        errors++;
        $error("fab_out changed before it was taken");
      end
      held_valid = fab_out_valid && !fab_out_ready;
      held_cmd = fab_out_cmd;
      held_data = fab_out_data;
      if (fab_out_valid && fab_out_ready) begin
        take_transfer();
      end
      if (deliver_done) begin
        dones++;
        if (!restarting && dones > complete_prefix()) begin
          errors++;
          $error("completion %0d before its tile completed", dones);
        end
      end
      if (buffer_read) begin
        consumed_seen++;
      end
      consumed_seen += int'(buffer_skip);
      fab_out_ready <= $urandom_range(1, 100) <= ready_percent;
    end
  end

  task automatic wait_settled(string what);
    int waited;
    waited = 0;
    resend_percent = 0;
    while (complete_prefix() < tile_sectors.size() || fab_out_busy || dones < tile_sectors.size()
           || resends_expected.size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) begin
        errors++;
        $error("%s: %0d of %0d tiles complete, %0d completions", what, complete_prefix(), tile_sectors.size(), dones);
        return;
      end
    end
    if (resends_expected.size() != 0) begin
      errors++;
      $error("%s: %0d RESENDs never came out", what, resends_expected.size());
    end
  endtask

  task automatic batch(string what, int count, int drain_percent, int ready_rate, int write_rate, int resend_rate);
    repeat (count) begin
      make_tile(drain_percent);
    end
    ready_percent = ready_rate;
    write_percent = write_rate;
    resend_percent = resend_rate;
    producing = 1'b1;
    pushing = 1'b1;
    wait_settled(what);
  endtask

  initial begin
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    link_rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);

    batch("mixed", 600, 10, 80, 80, 20);
    batch("slow fabric", 300, 5, 20, 100, 10);
    batch("slow sectors", 300, 5, 100, 30, 10);

    // throughput: sectors buffered ahead, fabric always ready
    begin
      int sectors_before;
      int cycles;
      producing = 1'b1;
      pushing = 1'b0;
      write_percent = 100;
      resend_percent = 0;
      repeat (400) begin
        make_tile(0);
      end
      repeat (300) @(posedge core_clk);
      ready_percent = 100;
      sectors_before = sectors_out;
      pushing = 1'b1;
      cycles = 0;
      repeat (700) begin
        @(posedge core_clk);
        cycles++;
      end
      if (sectors_out - sectors_before < 690) begin
        errors++;
        $error("%0d sectors in %0d cycles with the fabric always ready", sectors_out - sectors_before, cycles);
      end
      $display("throughput: %0d sectors in %0d cycles", sectors_out - sectors_before, cycles);
      wait_settled("throughput");
    end

    // A command accepted for a tile drops every RESEND for it that is not yet
    // offered on fab_out: queued, landing or in the skid.
    begin
      logic [31:0] superseded;
      ready_percent = 0;
      fab_out_ready <= 1'b0;
      repeat (4) @(posedge core_clk);
      for (int round = 0; round < 4; round++) begin
        for (int entry = 0; entry < 4; entry++) begin
          @(posedge core_clk);
          resend_push <= 1'b1;
          resend_tile <= 32'h6000_0000 + 32'(round * 4 + entry);
          resends_expected.push_back(32'h6000_0000 + 32'(round * 4 + entry));
          @(posedge core_clk);
          resend_push <= 1'b0;
          while (!resend_room) @(posedge core_clk);
        end
        repeat (round) @(posedge core_clk);
        superseded = 32'h6000_0000 + 32'(round * 4 + 1 + round % 3);
        command_push <= 1'b1;
        command_tile <= superseded;
        if (!(fab_out_valid && fab_out_cmd[C_COMMAND_VALID] && fab_out_cmd[31:0] == superseded)) begin
          foreach (resends_expected[i]) begin
            if (resends_expected[i] == superseded) begin
              resends_expected.delete(i);
              break;
            end
          end
        end
        @(posedge core_clk);
        command_push <= 1'b0;
        ready_percent = 100;
        wait_settled("superseded RESENDs");
        ready_percent = 0;
      end
      ready_percent = 100;
    end

    // restart: link_up falls and the drain starts with tiles in progress
    begin
      int waited;
      repeat (200) begin
        make_tile(5);
      end
      ready_percent = 50;
      write_percent = 100;
      resend_percent = 50;
      repeat (150) @(posedge core_clk);
      producing = 1'b0;
      pushing = 1'b0;
      @(posedge core_clk);
      link_up <= 1'b0;
      restart_drain <= 1'b1;
      restarting = 1'b1;
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (fab_out_busy && waited < 2000);
      repeat (300) @(posedge core_clk);
      if (lacking_tile.size() != 0) begin
        errors++;
        $error("restart: a started tile was cut short");
      end
      if (buffer_filled != 8'd0 || fab_out_valid || fab_out_busy) begin
        errors++;
        $error("restart: filled %0d, valid %0d, busy %0d", buffer_filled, fab_out_valid, fab_out_busy);
      end
      restart_drain <= 1'b0;
      @(posedge core_clk);
      link_up <= 1'b1;
      restarting = 1'b0;
      // the rest of the batch is gone; a fresh batch follows
      tile_address.delete();
      tile_sectors.delete();
      tile_drained.delete();
      tile_complete.delete();
      tile_end.delete();
      resends_expected.delete();
      sectors_made = 0;
      written = 0;
      write_tile = 0;
      write_index = 0;
      consumed_seen = 0;
      push_tile = 0;
      out_tile = 0;
      completed = 0;
      dones = 0;
      repeat (10) @(posedge core_clk);
      batch("after restart", 300, 10, 80, 80, 10);
    end

    $display("%0d tiles, %0d sectors out", tiles_made, sectors_out);
    if (errors == 0) begin
      $display("PASS fabric_out_tb");
    end else begin
      $error("FAIL fabric_out_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2ms);
    $error("FAIL fabric_out_tb: watchdog");
    $finish;
  end

endmodule
