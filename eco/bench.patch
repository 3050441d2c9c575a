diff -ruN a/poolet_rxe_tb.sv b/poolet_rxe_tb.sv
--- a/poolet_rxe_tb.sv
+++ b/poolet_rxe_tb.sv
@@ -106,6 +106,9 @@
   // ------------------------------------------------------------------ bench state
 
   string test_name = "workload";
+  string status_order[6] = '{"status_peaks", "tile_credit_waits", "sector_credit_waits", "status_resets",
+                             "status_first_access", "status_windows"};
+  string status_tests[$];
   bit verbose = 1'b0;
   // +shift_function: the RTL's shift-mode clocking is checked at the ports (see test_capture)
   bit shift_function = 1'b0;
@@ -222,6 +225,13 @@
   int session_credits_back = 0;
   int out_tile_limit = 255;
 
+  // release 1.1 status registers, and the sectors the engine has launched since reset, against those the
+  // west edge took (sector_base drops those a restart discarded)
+  rxe_status_model status;
+  longint sectors_launched = 0;
+  int sector_base = 0;
+  int west_sectors_history[$];
+
   // adapter toward the engine
   bit link_model_on = 1'b1;
   int rx_depth = 4;
@@ -701,6 +711,7 @@
       if (header[7:0] != 8'(SLOTS) || header[15:8] != 8'(engine_tiles) || header[41:16] != '0)
         fail($sformatf("d2d_tx SYNC advertises %0d slots and %0d tiles", header[7:0], header[15:8]));
       session_counts_reset();
+      partner.ledger.session();
       tx_owner.clear();
       tx_expected.delete();
     end else if (kind == 2'b11) begin
@@ -732,7 +743,9 @@
           if (tile.sectors() == 0) tx_expected.delete(tile.uid);
         end
       end
+      partner.ledger.launched(kind == KIND_TILE, header[H_SECTOR_VALID]);
       if (header[H_SECTOR_VALID]) begin
+        sectors_launched++;
         session_sectors_sent++;
         if (session_sectors_sent - session_credits_back > partner.advertised_slots)
           fail($sformatf("engine has %0d sectors outstanding, partner advertised %0d",
@@ -753,6 +766,7 @@
     acks = int'(header[H_ACKS_LSB +: 3]);
     session_acks_back += acks;
     session_credits_back += int'(header[H_CREDITS_LSB +: 3]);
+    partner.ledger.returned(acks, int'(header[H_CREDITS_LSB +: 3]));
     if (acks > 0) engine.acknowledged(acks, $realtime);
     if (started != null) begin
       engine.arriving_header(started, $realtime);
@@ -1126,6 +1140,7 @@
       end
     end
     note("restart ends");
+    sector_base = sectors_in - int'(sectors_launched);
     restart_expected = 1'b0;
     west_hold = 1'b0;
   endtask
@@ -1191,6 +1206,10 @@
     longint window;
     int outgoing_rate;
     int arriving_rate;
+    logic [15:0] tile_waits;
+    logic [15:0] core_window;
+    logic [15:0] sector_waits;
+    logic [15:0] link_window;
 
     // the largest loop of one credit alone that stays within 85 ns
     measure_loop(12, loop_ns);
@@ -1257,6 +1276,22 @@
     ring_expect(REG_STALE_DROPS, 16'd0, "STALE_DROPS");
     ring_expect_range(REG_RESENDS, engine.resend_count, "RESENDS");
     ring_expect_range(REG_SNOOP_HITS, engine.snoop_hits, "SNOOP_HITS");
+
+    // Both wait counts since reset against the partner's ledger, read once the traffic has drained. The
+    // reads come after the measured window, so its stimulus is that of release 1.0.
+    ledger_note("workload");
+    waits_from_ledger();
+    status.peaks_open(engine_tiles, engine_tiles);
+    status_expect(REG_TILE_CREDIT_WAITS, "workload", tile_waits);
+    status_expect(REG_CORE_WINDOW, "workload", core_window);
+    status_expect(REG_SECTOR_CREDIT_WAITS, "workload", sector_waits);
+    status_expect(REG_LINK_WINDOW, "workload", link_window);
+    status_check(REG_OUT_LIVE_PEAK, "workload");
+    status_check(REG_ARR_LIVE_PEAK, "workload");
+    $display("FIGURE tile_credit_waits %0d", tile_waits);
+    $display("FIGURE core_window_cycles %0d", core_window);
+    $display("FIGURE sector_credit_waits %0d", sector_waits);
+    $display("FIGURE link_window_cycles %0d", link_window);
   endtask
 
   // ------------------------------------------------------------------ latency
@@ -3020,6 +3055,679 @@
     check_idle_registers("timing");
   endtask
 
+  // ------------------------------------------------------------------ status registers
+
+  // core cycles per link cycle, for counts the partner keeps in link cycles
+  localparam real CORE_PER_LINK = 0.625 / 0.6779;
+
+  // A tile-credit wait starts when out_live reaches the limit, which may be up to the outgoing latency
+  // (6 core and 8 link cycles, 14 core cycles) before the port shows the limit's last header, and ends when
+  // the first acknowledgement has crossed and retired, up to 12 core cycles after the port shows it. The
+  // registered copy adds a cycle at each end. So each stretch that the partner counts, and each in which the
+  // engine came within the ledger's margin of its credit, may add up to TILE_STRETCH_SLACK core cycles. When
+  // the bench knows a command is queued, a stretch is no shorter than its sure cycles less TILE_STRETCH_SHORT.
+  localparam int TILE_STRETCH_SLACK = 30;
+  localparam int TILE_STRETCH_SHORT = 3;
+  // On the link side the packer's credit count falls a cycle before its last sector shows at the port and
+  // rises some cycles after a return does; the sector_credit_waits run saw up to 11 more a stretch.
+  localparam int SECTOR_STRETCH_SLACK = 16;
+  localparam int SECTOR_STRETCH_SHORT = 2;
+
+
+  always @(posedge core_rst_n) if (status != null) status.domain_reset(STATUS_CORE, core_cycles);
+  always @(posedge link_rst_n) if (status != null) status.domain_reset(STATUS_LINK, link_cycles);
+
+  function automatic int tile_limit_now();
+    int limit;
+    limit = out_tile_limit < partner.advertised_tiles ? out_tile_limit : partner.advertised_tiles;
+    if (engine_tiles > 0 && limit > engine_tiles) limit = engine_tiles;
+    return limit;
+  endfunction
+
+  // the oldest outgoing command that the port has not shown was taken at least 12 ns ago
+  function automatic bit command_queued();
+    foreach (engine.outgoing_unsent[i])
+      if (!engine.outgoing_unsent[i].optional) return engine.outgoing_unsent[i].accepted_ns < link_edge_ns - 12.0;
+    return 1'b0;
+  endfunction
+
+  // a header has left whose sectors have not, and two of them were in the outgoing buffer 16 link cycles ago
+  bit adapter_credit_last = 1'b0;
+
+  function automatic bit sector_waiting();
+    bit waiting;
+    waiting = tx_owner.lacking.size() > 0 && west_sectors_history.size() == 16 &&
+              west_sectors_history[0] - sector_base - int'(sectors_launched) >= 2 &&
+              tx_held_credits >= 2 && adapter_credit_last;
+    adapter_credit_last = tx_held_credits >= 2;
+    return waiting;
+  endfunction
+
+  always @(posedge link_clk) begin
+    #(0.12);
+    if (!finished && partner != null) begin
+      west_sectors_history.push_back(sectors_in);
+      if (west_sectors_history.size() > 16) void'(west_sectors_history.pop_front());
+      if (link_running() && partner.is_up())
+        partner.ledger.cycle(tile_limit_now(), partner.advertised_slots, command_queued(), sector_waiting());
+    end
+  end
+
+  function automatic int domain_cycle(logic [7:0] address);
+    return address >= 8'h20 ? int'(link_cycles) : int'(core_cycles);
+  endfunction
+
+  // a read of a status register against the model, exact where the model's range is one value
+  task automatic status_expect(logic [7:0] address, string where, output logic [15:0] data);
+    longint first;
+    int low;
+    int high;
+    first = domain_cycle(address);
+    ring_read(address, data);
+    status.expected(address, first, domain_cycle(address), low, high);
+    if (verbose || low != high)
+      note($sformatf("%s: %s reads %0d, model %0d to %0d", where, status.name(address), data, low, high));
+    if (int'(data) < low || int'(data) > high) begin
+      if (low == high) fail($sformatf("%s: %s reads %0d, expected %0d", where, status.name(address), data, low));
+      else fail($sformatf("%s: %s reads %0d, expected %0d to %0d", where, status.name(address), data, low, high));
+    end
+  endtask
+
+  task automatic status_check(logic [7:0] address, string where);
+    logic [15:0] data;
+    status_expect(address, where, data);
+  endtask
+
+  task automatic status_check_all(string where);
+    status_check(REG_OUT_LIVE_PEAK, where);
+    status_check(REG_ARR_LIVE_PEAK, where);
+    status_check(REG_TILE_CREDIT_WAITS, where);
+    status_check(REG_CORE_WINDOW, where);
+    status_check(REG_SECTOR_CREDIT_WAITS, where);
+    status_check(REG_LINK_WINDOW, where);
+  endtask
+
+  // a write; a peak loads the live count, which must be stable and known (live)
+  task automatic status_write(logic [7:0] address, logic [15:0] data, int live = 0);
+    longint first;
+    first = domain_cycle(address);
+    ring_write(address, data);
+    status.written(address, first, domain_cycle(address), live, live);
+  endtask
+
+  // the partner withholds acknowledgements until the engine has `limit` tiles unacknowledged at the port
+  task automatic fill_to_limit(int limit, string where);
+    for (int i = 0; i < 6000 && partner.ledger.tiles_out < limit; i++) wait_core(1);
+    if (partner.ledger.tiles_out != limit)
+      fail($sformatf("%s: %0d tiles unacknowledged, expected %0d", where, partner.ledger.tiles_out, limit));
+  endtask
+
+  function automatic int core_from_link(int link_count);
+    return int'($ceil(real'(link_count) * CORE_PER_LINK));
+  endfunction
+
+  // bounds on the tile-credit waits of the ledger's counts since it was cleared
+  function automatic void tile_wait_bounds(output int low, output int high);
+    low = int'($floor(real'(partner.ledger.tile_sure) * CORE_PER_LINK)) - TILE_STRETCH_SHORT * partner.ledger.tile_stretches;
+    if (low < 0) low = 0;
+    high = core_from_link(partner.ledger.tile_credit_less) +
+           TILE_STRETCH_SLACK * (partner.ledger.tile_stretches + partner.ledger.tile_near_stretches);
+  endfunction
+
+  function automatic void sector_wait_bounds(output int low, output int high);
+    low = partner.ledger.sector_sure - SECTOR_STRETCH_SHORT * partner.ledger.sector_stretches;
+    if (low < 0) low = 0;
+    high = partner.ledger.sector_credit_less +
+           SECTOR_STRETCH_SLACK * (partner.ledger.sector_stretches + partner.ledger.sector_near_stretches);
+  endfunction
+
+  function automatic void ledger_note(string where);
+    note($sformatf("%s: partner left the engine without a tile credit %0d link cycles (%0d sure) in %0d stretches (%0d near), without a sector credit %0d (%0d sure) in %0d (%0d near)",
+                   where, partner.ledger.tile_credit_less, partner.ledger.tile_sure, partner.ledger.tile_stretches,
+                   partner.ledger.tile_near_stretches, partner.ledger.sector_credit_less, partner.ledger.sector_sure,
+                   partner.ledger.sector_stretches, partner.ledger.sector_near_stretches));
+  endfunction
+
+  // outgoing tiles that stay in the outgoing half of the metadata rows
+  task automatic send_outgoing(int tiles, int sectors);
+    for (int i = 0; i < tiles; i++) send_out(make_tile(boundary_tile(1'b0), sectors));
+  endtask
+
+  // arriving tiles held on fab_out: they stay live in the arriving table
+  task automatic hold_arriving(int tiles, string where);
+    int delivered;
+    out_ready_hold = 1'b1;
+    delivered = fab_out_tiles;
+    for (int i = 0; i < tiles; i++) send_in(make_tile(boundary_tile(1'b1), 0));
+    for (int i = 0; i < 4000 && partner.tx_queue.size() > 0; i++) wait_core(1);
+    wait_core(200);
+    ring_expect(REG_ARR_LIVE, 16'(tiles), {where, ": ARR_LIVE with the arriving tiles held"});
+  endtask
+
+  // peaks: each follows its live count up, and a write loads the live count as it stands
+  task automatic test_status_peaks();
+    int limit;
+    status_check_all("after reset");
+    limit = tile_limit_now();
+
+    // OUT_LIVE up to 23 with the acknowledgements held, then back to 0
+    partner.hold_acks = 1'b1;
+    send_outgoing(23, 0);
+    fill_to_limit(23, "23 tiles held");
+    wait_core(100);
+    ring_expect(REG_OUT_LIVE, 16'd23, "OUT_LIVE with 23 tiles held");
+    status.live_known(23, 0);
+    status_check(REG_OUT_LIVE_PEAK, "23 tiles held");
+    partner.hold_acks = 1'b0;
+    wait_quiet(4000.0, "23 tiles acknowledged");
+    status_check(REG_OUT_LIVE_PEAK, "23 tiles acknowledged");
+    status_check(REG_ARR_LIVE_PEAK, "23 tiles acknowledged");
+
+    // a write with traffic stopped loads 0, whatever its data
+    status_write(REG_OUT_LIVE_PEAK, 16'h5a5a, 0);
+    status_check(REG_OUT_LIVE_PEAK, "after a write with OUT_LIVE 0");
+
+    // a write with 9 tiles held loads 9, and the peak then follows the count up to 14
+    partner.hold_acks = 1'b1;
+    send_outgoing(9, 1);
+    fill_to_limit(9, "9 tiles held");
+    wait_core(100);
+    status.live_known(9, 0);
+    status_check(REG_OUT_LIVE_PEAK, "9 tiles held");
+    status_write(REG_OUT_LIVE_PEAK, 16'hffff, 9);
+    status_check(REG_OUT_LIVE_PEAK, "a write with 9 tiles held");
+    send_outgoing(5, 2);
+    fill_to_limit(14, "14 tiles held");
+    wait_core(100);
+    status.live_known(14, 0);
+    status_check(REG_OUT_LIVE_PEAK, "14 tiles held");
+    status_write(REG_OUT_LIVE_PEAK, 16'h0000, 14);
+    status_check(REG_OUT_LIVE_PEAK, "a write with 14 tiles held");
+    partner.hold_acks = 1'b0;
+    wait_quiet(4000.0, "14 tiles acknowledged");
+    status_check(REG_OUT_LIVE_PEAK, "14 tiles acknowledged");
+
+    // the whole tile credit: the peak stops at the limit
+    partner.hold_acks = 1'b1;
+    send_outgoing(limit + 4, 0);
+    fill_to_limit(limit, "the tile credit spent");
+    wait_core(100);
+    status.live_known(limit, 0);
+    status_check(REG_OUT_LIVE_PEAK, "the tile credit spent");
+    partner.hold_acks = 1'b0;
+    wait_quiet(6000.0, "the tile credit acknowledged");
+
+    // ARR_LIVE up to 6 with the arriving tiles held on fab_out; a write to OUT_LIVE_PEAK leaves it
+    hold_arriving(6, "6 arriving");
+    status.live_known(0, 6);
+    status_check(REG_ARR_LIVE_PEAK, "6 arriving held");
+    status_write(REG_OUT_LIVE_PEAK, 16'h0001, 0);
+    status_check(REG_OUT_LIVE_PEAK, "a write with 6 arriving held");
+    status_check(REG_ARR_LIVE_PEAK, "a write of OUT_LIVE_PEAK with 6 arriving held");
+    status_write(REG_ARR_LIVE_PEAK, 16'h0000, 6);
+    status_check(REG_ARR_LIVE_PEAK, "a write with 6 arriving held");
+    out_ready_hold = 1'b0;
+    wait_quiet(4000.0, "6 arriving delivered");
+    status_check(REG_ARR_LIVE_PEAK, "6 arriving delivered");
+    status_write(REG_ARR_LIVE_PEAK, 16'h00ff, 0);
+    status_check(REG_ARR_LIVE_PEAK, "a write with nothing arriving");
+    hold_arriving(3, "3 arriving");
+    status.live_known(0, 3);
+    status_check(REG_ARR_LIVE_PEAK, "3 arriving held");
+    status_check(REG_OUT_LIVE_PEAK, "3 arriving held");
+
+    // A write while the count steps may load the count before or after the step, so only a range holds.
+    // The fabric takes the three arriving tiles while the write is under way.
+    fork
+      status_write(REG_ARR_LIVE_PEAK, 16'h0000, 0);
+      begin
+        repeat (12) @(posedge ring_clk);
+        out_ready_hold = 1'b0;
+      end
+    join
+    status.arr_live_peak.high = 3;
+    status_check(REG_ARR_LIVE_PEAK, "a write while the arriving tiles leave");
+    wait_quiet(4000.0, "3 arriving delivered");
+    status_write(REG_ARR_LIVE_PEAK, 16'h0000, 0);
+    status_write(REG_OUT_LIVE_PEAK, 16'h0000, 0);
+    status_check(REG_ARR_LIVE_PEAK, "cleared");
+    status_check(REG_OUT_LIVE_PEAK, "cleared");
+    waits_from_ledger();
+    status_check(REG_TILE_CREDIT_WAITS, "peaks done");
+    status_check(REG_SECTOR_CREDIT_WAITS, "peaks done");
+  endtask
+
+  // the model's wait counts from the partner's ledger, which restarts with each window
+  function automatic void waits_from_ledger();
+    int low;
+    int high;
+    tile_wait_bounds(low, high);
+    status.waits_set(STATUS_CORE, low > 16'hffff ? 16'hffff : low, high > 16'hffff ? 16'hffff : high);
+    sector_wait_bounds(low, high);
+    status.waits_set(STATUS_LINK, low > 16'hffff ? 16'hffff : low, high > 16'hffff ? 16'hffff : high);
+  endfunction
+
+  task automatic window_write(logic [7:0] address);
+    status_write(address, 16'h1234);
+    if (address == REG_CORE_WINDOW) partner.ledger.clear_tiles();
+    else partner.ledger.clear_sectors();
+  endtask
+
+  // Windows. With the partner holding both acknowledgements and sector credits, 16 tiles live at an
+  // OUT_TILE_LIMIT of 16 and more commands queued, and sectors owed beyond the 24 credits advertised, both
+  // wait conditions hold in every cycle. A window written then steps from 0 to 0xFFFF in 65,535 cycles and
+  // its wait count steps with it, one cycle late but from a copy that was already 1, so both read exactly
+  // 0xFFFF once it has saturated. They stay so while the waits go on and after the stall ends. A window
+  // written with traffic stopped counts again from 0, and its wait count stays 0.
+  task automatic test_status_windows();
+    status_write(REG_OUT_LIVE_PEAK, 16'h0000, 0);
+    status_write(REG_ARR_LIVE_PEAK, 16'h0000, 0);
+    ring_write(REG_OUT_TILE_LIMIT, 16'd16);
+    out_tile_limit = 16;
+    partner.hold_acks = 1'b1;
+    partner.hold_credits = 1'b1;
+    send_outgoing(30, 4);
+    fill_to_limit(16, "both credits held");
+    for (int i = 0; i < 4000 && partner.ledger.sectors_out < partner.advertised_slots; i++) wait_core(1);
+    wait_core(200);
+    status.live_known(16, 0);
+    if (partner.ledger.sectors_out != partner.advertised_slots)
+      fail($sformatf("windows: %0d sectors outstanding, expected %0d", partner.ledger.sectors_out,
+                     partner.advertised_slots));
+    window_write(REG_CORE_WINDOW);
+    window_write(REG_LINK_WINDOW);
+    wait_core(65535 + 1000);
+    status.waits_set(STATUS_CORE, 16'hffff, 16'hffff);
+    status.waits_set(STATUS_LINK, 16'hffff, 16'hffff);
+    status_check_all("saturated with both credits held");
+
+    // a write to a wait count is ignored
+    ring_write(REG_TILE_CREDIT_WAITS, 16'h0000);
+    ring_write(REG_SECTOR_CREDIT_WAITS, 16'h0000);
+    status_check(REG_TILE_CREDIT_WAITS, "a write to TILE_CREDIT_WAITS");
+    status_check(REG_SECTOR_CREDIT_WAITS, "a write to SECTOR_CREDIT_WAITS");
+    partner.hold_acks = 1'b0;
+    partner.hold_credits = 1'b0;
+    wait_quiet(6000.0, "windows: credits released");
+    ring_write(REG_OUT_TILE_LIMIT, 16'(engine_tiles));
+    out_tile_limit = engine_tiles;
+    status_check_all("saturated, credits released");
+
+    // a new core window with traffic stopped; the link window stays saturated
+    window_write(REG_CORE_WINDOW);
+    status.waits_set(STATUS_CORE, 0, 0);
+    status_check(REG_TILE_CREDIT_WAITS, "new core window");
+    status_check(REG_CORE_WINDOW, "new core window");
+    status_check(REG_SECTOR_CREDIT_WAITS, "new core window");
+    status_check(REG_LINK_WINDOW, "new core window");
+    window_write(REG_LINK_WINDOW);
+    status.waits_set(STATUS_LINK, 0, 0);
+    wait_core(500);
+    status_check_all("new windows, traffic stopped");
+
+    // a short stall of each credit in the new windows counts within the ledger's bounds
+    partner.hold_acks = 1'b1;
+    partner.hold_credits = 1'b1;
+    send_outgoing(engine_tiles + 4, 4);
+    wait_core(1500);
+    partner.hold_acks = 1'b0;
+    partner.hold_credits = 1'b0;
+    wait_quiet(8000.0, "new windows: credits released");
+    status.peaks_open(engine_tiles, 0);
+    ledger_note("new windows");
+    waits_from_ledger();
+    status_check_all("new windows after a stall");
+  endtask
+
+  // Tile-credit waits are counted at the commit (release 1.1, E1): the oldest queued command is held only by the
+  // tile limit. Each case starts a window with traffic stopped and compares the count with the partner's ledger.
+  task automatic test_tile_credit_waits();
+    int limit;
+    logic [15:0] data;
+    limit = tile_limit_now();
+
+    // the whole credit spent and no command queued: nothing waits
+    window_write(REG_CORE_WINDOW);
+    partner.hold_acks = 1'b1;
+    send_outgoing(limit, 0);
+    fill_to_limit(limit, "credit spent, queue empty");
+    wait_core(1000);
+    partner.hold_acks = 1'b0;
+    wait_quiet(6000.0, "credit spent, queue empty");
+    status.waits_set(STATUS_CORE, 0, 0);
+    status_check(REG_TILE_CREDIT_WAITS, "credit spent, queue empty");
+
+    // six commands queued behind the spent credit for 1,000 cycles
+    window_write(REG_CORE_WINDOW);
+    partner.hold_acks = 1'b1;
+    send_outgoing(limit + 6, 1);
+    fill_to_limit(limit, "six commands queued");
+    wait_core(1000);
+    partner.hold_acks = 1'b0;
+    wait_quiet(6000.0, "six commands queued");
+    ledger_note("six commands queued");
+    waits_from_ledger();
+    status_expect(REG_TILE_CREDIT_WAITS, "six commands queued", data);
+    if (data < 16'd1000) fail($sformatf("six commands queued for 1,000 cycles: TILE_CREDIT_WAITS %0d", data));
+
+    // A stall shorter than the command queue: two commands wait while the acknowledgements are held for the
+    // cycle in which the port shows the credit spent, so the west edge never stops. They are counted.
+    window_write(REG_CORE_WINDOW);
+    partner.hold_acks = 1'b1;
+    send_outgoing(limit + 2, 0);
+    fill_to_limit(limit, "short stall");
+    partner.hold_acks = 1'b0;
+    wait_quiet(6000.0, "short stall");
+    ledger_note("short stall");
+    waits_from_ledger();
+    status_expect(REG_TILE_CREDIT_WAITS, "short stall", data);
+    if (data == 16'd0) fail("a stall shorter than the command queue was not counted");
+
+    // OUT_TILE_LIMIT 5 sets the limit
+    ring_write(REG_OUT_TILE_LIMIT, 16'd5);
+    out_tile_limit = 5;
+    window_write(REG_CORE_WINDOW);
+    partner.hold_acks = 1'b1;
+    send_outgoing(9, 2);
+    fill_to_limit(5, "OUT_TILE_LIMIT 5");
+    wait_core(700);
+    partner.hold_acks = 1'b0;
+    wait_quiet(6000.0, "OUT_TILE_LIMIT 5");
+    ledger_note("OUT_TILE_LIMIT 5");
+    waits_from_ledger();
+    status_check(REG_TILE_CREDIT_WAITS, "OUT_TILE_LIMIT 5");
+    ring_write(REG_OUT_TILE_LIMIT, 16'(engine_tiles));
+    out_tile_limit = engine_tiles;
+
+    // Traffic both ways with the partner's acknowledgements late: bounds only
+    window_write(REG_CORE_WINDOW);
+    fill_outgoing = 1'b1;
+    fill_arriving = 1'b1;
+    for (int i = 0; i < 6; i++) begin
+      #(300.0);
+      partner.hold_acks = 1'b1;
+      #(150.0);
+      partner.hold_acks = 1'b0;
+    end
+    fill_outgoing = 1'b0;
+    fill_arriving = 1'b0;
+    wait_quiet(6000.0, "acknowledgements late");
+    ledger_note("acknowledgements late");
+    waits_from_ledger();
+    status_check(REG_TILE_CREDIT_WAITS, "acknowledgements late");
+    status.peaks_open(engine_tiles, engine_tiles);
+
+    // A link reset alone with commands waiting: the core stops running, so the restart is not counted
+    window_write(REG_CORE_WINDOW);
+    partner.hold_acks = 1'b1;
+    send_outgoing(limit + 6, 0);
+    fill_to_limit(limit, "link reset while waiting");
+    wait_core(500);
+    restart_begin();
+    @(posedge link_clk);
+    #(0.2);
+    link_rst_n = 1'b0;
+    repeat (30) @(posedge link_clk);
+    #(0.25);
+    link_rst_n = 1'b1;
+    partner.hold_acks = 1'b0;
+    restart_end(6000.0, "link reset while waiting");
+    wait_quiet(6000.0, "link reset while waiting");
+    // 500 cycles at the limit before the reset, and at most the reset bridge's and the session's detection
+    // time after it
+    status.waits_set(STATUS_CORE, 500 - TILE_STRETCH_SLACK, 500 + 3 * TILE_STRETCH_SLACK + 100);
+    status_check(REG_TILE_CREDIT_WAITS, "link reset while waiting");
+  endtask
+
+  // Sector-credit waits are the packer's own (release 1.1, E4): traffic allowed, a sector owed and ready, and
+  // no sector credit, in session UP only.
+  task automatic test_sector_credit_waits();
+    logic [15:0] data;
+
+    // sectors owed for 1,500 cycles past the credit
+    window_write(REG_LINK_WINDOW);
+    partner.hold_credits = 1'b1;
+    send_outgoing(40, 4);
+    for (int i = 0; i < 6000 && partner.ledger.sectors_out < partner.advertised_slots; i++) wait_link(1);
+    wait_link(1500);
+    partner.hold_credits = 1'b0;
+    wait_quiet(6000.0, "sector credits held");
+    ledger_note("sector credits held");
+    waits_from_ledger();
+    status_expect(REG_SECTOR_CREDIT_WAITS, "sector credits held", data);
+    if (data < 16'd1500) fail($sformatf("sectors owed for 1,500 cycles: SECTOR_CREDIT_WAITS %0d", data));
+
+    // exactly the credit owed: nothing waits
+    window_write(REG_LINK_WINDOW);
+    partner.hold_credits = 1'b1;
+    send_outgoing(partner.advertised_slots / 4, 4);
+    for (int i = 0; i < 6000 && partner.ledger.sectors_out < partner.advertised_slots; i++) wait_link(1);
+    wait_link(1000);
+    partner.hold_credits = 1'b0;
+    wait_quiet(6000.0, "credit used up, nothing owed");
+    status.waits_set(STATUS_LINK, 0, 0);
+    status_check(REG_SECTOR_CREDIT_WAITS, "credit used up, nothing owed");
+
+    // Session bring-up holds no sector credit, with tiles waiting at the west edge: not counted. The tiles
+    // need fewer sectors than the partner advertises, so nothing waits once the session is up.
+    window_write(REG_LINK_WINDOW);
+    restart_begin();
+    send_outgoing(partner.advertised_slots / 4 - 1, 4);
+    ring_write(REG_LINK_CTRL, 16'd0);
+    #(600.0);
+    ring_write(REG_LINK_CTRL, 16'd1);
+    restart_end(6000.0, "bring-up");
+    wait_quiet(6000.0, "bring-up");
+    status.waits_set(STATUS_LINK, 0, 0);
+    status_check(REG_SECTOR_CREDIT_WAITS, "session bring-up");
+
+    // the partner late with its sector credits during traffic both ways: bounds only
+    window_write(REG_LINK_WINDOW);
+    fill_outgoing = 1'b1;
+    fill_arriving = 1'b1;
+    for (int i = 0; i < 6; i++) begin
+      #(300.0);
+      partner.hold_credits = 1'b1;
+      #(150.0);
+      partner.hold_credits = 1'b0;
+    end
+    fill_outgoing = 1'b0;
+    fill_arriving = 1'b0;
+    wait_quiet(6000.0, "sector credits late");
+    ledger_note("sector credits late");
+    waits_from_ledger();
+    status_check(REG_SECTOR_CREDIT_WAITS, "sector credits late");
+    status_check(REG_LINK_WINDOW, "sector credits late");
+  endtask
+
+  // Known values in all six: OUT_LIVE_PEAK at the whole tile credit, which no traffic can pass, ARR_LIVE_PEAK 4,
+  // and wait counts above 0 from a stall of each credit
+  task automatic status_setup(string where);
+    int limit;
+    limit = tile_limit_now();
+    status_write(REG_OUT_LIVE_PEAK, 16'h0000, 0);
+    status_write(REG_ARR_LIVE_PEAK, 16'h0000, 0);
+    window_write(REG_CORE_WINDOW);
+    window_write(REG_LINK_WINDOW);
+    partner.hold_acks = 1'b1;
+    send_outgoing(limit + 6, 0);
+    fill_to_limit(limit, where);
+    wait_core(300);
+    partner.hold_acks = 1'b0;
+    wait_quiet(8000.0, where);
+    partner.hold_credits = 1'b1;
+    send_outgoing(40, 4);
+    for (int i = 0; i < 6000 && partner.ledger.sectors_out < partner.advertised_slots; i++) wait_link(1);
+    wait_link(300);
+    partner.hold_credits = 1'b0;
+    wait_quiet(8000.0, where);
+    hold_arriving(4, where);
+    out_ready_hold = 1'b0;
+    wait_quiet(4000.0, where);
+    status.live_known(limit, 4);
+    waits_from_ledger();
+  endtask
+
+  // reads after which a value may only have grown: the peaks exact, wait counts at least as before
+  task automatic status_read_all(string where, output logic [15:0] values[6]);
+    status_expect(REG_OUT_LIVE_PEAK, where, values[0]);
+    status_expect(REG_ARR_LIVE_PEAK, where, values[1]);
+    status_expect(REG_TILE_CREDIT_WAITS, where, values[2]);
+    status_expect(REG_CORE_WINDOW, where, values[3]);
+    status_expect(REG_SECTOR_CREDIT_WAITS, where, values[4]);
+    status_expect(REG_LINK_WINDOW, where, values[5]);
+  endtask
+
+  // outgoing traffic only, so that ARR_LIVE stays 0 and ARR_LIVE_PEAK keeps its value
+  task automatic outgoing_traffic_start();
+    fill_outgoing = 1'b1;
+    #(700.0);
+  endtask
+
+  task automatic outgoing_traffic_stop(string where);
+    #(500.0);
+    fill_outgoing = 1'b0;
+    wait_quiet(6000.0, where);
+  endtask
+
+  // Each reset alone, in mid-traffic, clears its own domain's registers and leaves the others as they are.
+  // After a core or link reset the bench stops the traffic at once, so that its own domain's values are exact.
+  task automatic test_status_resets();
+    logic [15:0] earlier[6];
+    logic [15:0] later[6];
+    int limit;
+    limit = tile_limit_now();
+
+    // ring reset: nothing clears
+    status_setup("setup");
+    status_read_all("before the ring reset", earlier);
+    if (earlier[2] == 16'd0 || earlier[4] == 16'd0) fail("status setup: a wait count is 0");
+    outgoing_traffic_start();
+    @(posedge ring_clk);
+    #(1.3);
+    ring_rst_n = 1'b0;
+    repeat (6) @(posedge ring_clk);
+    #(1.7);
+    ring_rst_n = 1'b1;
+    outgoing_traffic_stop("ring reset");
+    waits_from_ledger();
+    status_read_all("after the ring reset", later);
+    if (later[2] < earlier[2] || later[4] < earlier[4]) fail("a ring reset cleared a wait count");
+
+    // link reset: the link's two clear, the core's stay
+    status_read_all("before the link reset", earlier);
+    outgoing_traffic_start();
+    restart_begin();
+    fill_outgoing = 1'b0;
+    wait_core(2);
+    fabric_queue.delete();
+    @(posedge link_clk);
+    #(0.2);
+    link_rst_n = 1'b0;
+    repeat (30) @(posedge link_clk);
+    #(0.25);
+    link_rst_n = 1'b1;
+    partner.ledger.clear_sectors();
+    restart_end(6000.0, "link reset");
+    wait_quiet(6000.0, "link reset");
+    waits_from_ledger();
+    status.waits_set(STATUS_CORE, earlier[2], 16'hffff);
+    status_read_all("after the link reset", later);
+    if (later[4] != 16'd0) fail($sformatf("link reset alone: SECTOR_CREDIT_WAITS %0d", later[4]));
+
+    // core reset: the core's four clear, the link's stay
+    status_setup("setup again");
+    status_read_all("before the core reset", earlier);
+    outgoing_traffic_start();
+    restart_begin();
+    fill_outgoing = 1'b0;
+    wait_core(2);
+    fabric_queue.delete();
+    @(posedge core_clk);
+    #(0.25);
+    core_rst_n = 1'b0;
+    repeat (20) @(posedge core_clk);
+    #(0.3);
+    core_rst_n = 1'b1;
+    partner.ledger.clear_tiles();
+    restart_end(6000.0, "core reset");
+    wait_quiet(6000.0, "core reset");
+    status.waits_set(STATUS_CORE, 0, 0);
+    status.waits_set(STATUS_LINK, earlier[4], 16'hffff);
+    status_read_all("after the core reset", later);
+  endtask
+
+  // A ring access to each new register in the first cycle after a reset ends behaves as one to the old
+  // registers of its domain: the same response, with the new register's reset value. A domain's first cycle
+  // is the ring's first cycle after its reset port rises, with the port released 1.3 ns after a ring edge.
+  task automatic first_access(string reset_name, logic [7:0] address, bit write, output bit error,
+                              output logic [15:0] data);
+    longint first;
+    if (reset_name != "ring") restart_begin();
+    @(posedge ring_clk);
+    #(1.3);
+    case (reset_name)
+      "core": core_rst_n = 1'b0;
+      "link": link_rst_n = 1'b0;
+      default: ring_rst_n = 1'b0;
+    endcase
+    repeat (8) @(posedge ring_clk);
+    #(1.3);
+    case (reset_name)
+      "core": core_rst_n = 1'b1;
+      "link": link_rst_n = 1'b1;
+      default: ring_rst_n = 1'b1;
+    endcase
+    first = domain_cycle(address);
+    ring_access(write, address, 16'h00a5, data, error);
+    if (write && !error && status.holds(address)) begin
+      status.written(address, first, domain_cycle(address), 0, 0);
+      if (address == REG_CORE_WINDOW) partner.ledger.clear_tiles();
+      if (address == REG_LINK_WINDOW) partner.ledger.clear_sectors();
+    end
+    if (reset_name != "ring") restart_end(6000.0, {reset_name, " reset for a first access"});
+    wait_quiet(4000.0, {reset_name, " reset for a first access"});
+  endtask
+
+  task automatic test_status_first_access();
+    logic [7:0] new_registers[6];
+    string resets[3];
+    bit error;
+    bit read_error;
+    bit write_error;
+    bit own;
+    logic [15:0] data;
+    logic [15:0] old_data;
+    new_registers = '{REG_OUT_LIVE_PEAK, REG_ARR_LIVE_PEAK, REG_TILE_CREDIT_WAITS, REG_CORE_WINDOW,
+                      REG_SECTOR_CREDIT_WAITS, REG_LINK_WINDOW};
+    resets = '{"ring", "core", "link"};
+    foreach (resets[r]) begin
+      // the old RC counter of each domain, read and written in the same cycle
+      first_access(resets[r], resets[r] == "link" ? REG_LINK_RESTARTS : REG_OWNERSHIP_ERRORS, 1'b0, read_error,
+                   old_data);
+      first_access(resets[r], resets[r] == "link" ? REG_LINK_RESTARTS : REG_OWNERSHIP_ERRORS, 1'b1, write_error,
+                   old_data);
+      note($sformatf("first cycle after the %s reset: the old register's read error %0d, write error %0d",
+                     resets[r], read_error, write_error));
+      foreach (new_registers[n]) begin
+        // a register of the other fast domain answers as after a ring reset
+        own = resets[r] == "ring" || (new_registers[n] >= 8'h20) == (resets[r] == "link");
+        first_access(resets[r], new_registers[n], 1'b0, error, data);
+        if (error != (own && read_error))
+          fail($sformatf("first cycle after the %s reset: a read of %s, error %0d", resets[r],
+                         status.name(new_registers[n]), error));
+        status_check(new_registers[n], {"after a first read following the ", resets[r], " reset"});
+        first_access(resets[r], new_registers[n], 1'b1, error, data);
+        if (error != (own && write_error))
+          fail($sformatf("first cycle after the %s reset: a write of %s, error %0d", resets[r],
+                         status.name(new_registers[n]), error));
+        status_check(new_registers[n], {"after a first write following the ", resets[r], " reset"});
+      end
+    end
+    traffic(300.0);
+    wait_quiet(4000.0, "first accesses");
+  endtask
+
   // ------------------------------------------------------------------ main
 
   initial begin
@@ -3031,6 +3739,7 @@
     random_seed = 64'(seed) * 64'd2654435761 + 64'd17;
     random = new(random_seed);
     engine = new();
+    status = new();
     partner = new(random);
     to_partner = new();
     out_owner = new();
@@ -3043,6 +3752,20 @@
       "session": watchdog_ns = 30000.0;
       default: watchdog_ns = 25000.0;
     endcase
+    // The status registers' directed tests share one run, since sign-off takes twelve runs at most. Each
+    // runs when its own +test= argument is given, in a fixed order, each from a quiet engine.
+    foreach (status_order[i]) if ($test$plusargs({"test=", status_order[i]})) status_tests.push_back(status_order[i]);
+    foreach (status_tests[i]) begin
+      case (status_tests[i])
+        "status_windows": begin
+          watchdog_ns += 70000.0;
+          // few sector credits, so that sectors are owed beyond them behind 16 tiles
+          partner.advertised_slots = 24;
+        end
+        "status_first_access": watchdog_ns += 30000.0;
+        default: watchdog_ns += 15000.0;
+      endcase
+    end
     if (test_name == "backpressure") begin
       partner.advertised_slots = 24;
       partner.advertised_tiles = 10;
@@ -3064,7 +3787,20 @@
       "capture": test_capture();
       "tables": test_tables();
       "timing": test_timing();
-      default: fail($sformatf("unknown test %s", test_name));
+      default:
+        if (status_tests.size() > 0) begin
+          foreach (status_tests[i]) begin
+            note($sformatf("test %s", status_tests[i]));
+            case (status_tests[i])
+              "status_peaks": test_status_peaks();
+              "tile_credit_waits": test_tile_credit_waits();
+              "sector_credit_waits": test_sector_credit_waits();
+              "status_resets": test_status_resets();
+              "status_first_access": test_status_first_access();
+              default: test_status_windows();
+            endcase
+          end
+        end else fail($sformatf("unknown test %s", test_name));
     endcase
     if (test_name != "capture") begin
       if (partner.dropped_beats > 0 && unexpected_restarts == 0 && test_name inside {"workload", "latency", "same_tile", "ownership", "backpressure", "tables", "timing"})
diff -ruN a/runs.txt b/runs.txt
--- a/runs.txt
+++ b/runs.txt
@@ -10,3 +10,4 @@
 +test=tables +seed=10
 +test=timing +seed=11
 +test=capture +seed=9 +shift_function
++test=status_peaks +test=tile_credit_waits +test=sector_credit_waits +test=status_resets +test=status_first_access +test=status_windows +seed=12
diff -ruN a/rxe_partner_pkg.sv b/rxe_partner_pkg.sv
--- a/rxe_partner_pkg.sv
+++ b/rxe_partner_pkg.sv
@@ -38,6 +38,100 @@
     int acks;
   endclass
 
+  // The engine's end-to-end credits as the partner has given them, counted at the adapter's ports: tiles and
+  // sectors the engine has launched against acknowledgements and sector credits driven back. The partner
+  // counts the link cycles in which it left the engine without a credit, and the stretches of them. The engine
+  // may run out a little before the port shows it and get a return a little after, so the partner also counts
+  // the stretches in which the engine came within a margin of its credit.
+  class rxe_credit_ledger;
+    localparam int TILE_MARGIN = 16;
+    localparam int SECTOR_MARGIN = 16;
+
+    int tiles_out;
+    int sectors_out;
+    int tile_credit_less;
+    int sector_credit_less;
+    int tile_stretches;
+    int sector_stretches;
+    int tile_near_stretches;
+    int sector_near_stretches;
+    int tile_sure;
+    int sector_sure;
+    int acks_withheld;
+    int credits_withheld;
+    bit tile_less_last;
+    bit sector_less_last;
+    bit tile_near_last;
+    bit sector_near_last;
+
+    function new();
+      session();
+      clear_tiles();
+      clear_sectors();
+    endfunction
+
+    function void session();
+      tiles_out = 0;
+      sectors_out = 0;
+      tile_less_last = 1'b0;
+      sector_less_last = 1'b0;
+      tile_near_last = 1'b0;
+      sector_near_last = 1'b0;
+    endfunction
+
+    function void clear_tiles();
+      tile_credit_less = 0;
+      tile_stretches = 0;
+      tile_near_stretches = 0;
+      tile_sure = 0;
+      acks_withheld = 0;
+    endfunction
+
+    function void clear_sectors();
+      sector_credit_less = 0;
+      sector_stretches = 0;
+      sector_near_stretches = 0;
+      sector_sure = 0;
+      credits_withheld = 0;
+    endfunction
+
+    function void launched(bit tile, bit sector);
+      if (tile) tiles_out++;
+      if (sector) sectors_out++;
+    endfunction
+
+    function void returned(int acks, int credits);
+      tiles_out -= acks;
+      sectors_out -= credits;
+    endfunction
+
+    // One link cycle. A sure cycle is one without a credit in which the bench knows that the engine has a
+    // command queued (tiles) or a sector owed and ready with an adapter credit (sectors), in this cycle and
+    // the one before.
+    function void cycle(int tile_limit, int slot_limit, bit command_queued, bit sector_waiting);
+      bit tile_less;
+      bit sector_less;
+      bit tile_near;
+      bit sector_near;
+      tile_less = tile_limit > 0 && tiles_out >= tile_limit;
+      sector_less = slot_limit > 0 && sectors_out >= slot_limit;
+      tile_near = tile_limit > 0 && tiles_out >= tile_limit - TILE_MARGIN;
+      sector_near = slot_limit > 0 && sectors_out >= slot_limit - SECTOR_MARGIN;
+      if (tile_near && !tile_near_last) tile_near_stretches++;
+      if (sector_near && !sector_near_last) sector_near_stretches++;
+      tile_near_last = tile_near;
+      sector_near_last = sector_near;
+      if (tile_less) tile_credit_less++;
+      if (sector_less) sector_credit_less++;
+      if (tile_less && !tile_less_last) tile_stretches++;
+      if (sector_less && !sector_less_last) sector_stretches++;
+      if (tile_less && tile_less_last && command_queued) tile_sure++;
+      if (sector_less && sector_less_last && sector_waiting) sector_sure++;
+      tile_less_last = tile_less;
+      sector_less_last = sector_less;
+    endfunction
+  endclass
+
   // The other die's engine, built alike, seen through its link session and headers
   class rxe_partner_engine;
     // sizes and knobs
@@ -52,6 +146,8 @@
     bit early_commands;
     bit pack_ahead;
     bit hold_acks;
+    bit hold_credits;
+    rxe_credit_ledger ledger;
     rxe_random random;
 
     // link session
@@ -112,6 +208,8 @@
       early_commands = 1'b0;
       pack_ahead = 1'b0;
       hold_acks = 1'b0;
+      hold_credits = 1'b0;
+      ledger = new();
       ack_delay = 3;
       sync_race = 1'b0;
       cycle = 0;
@@ -443,13 +541,16 @@
         if (!can_send_sector()) blocked_sector_credit++;
         else if (tx_unacked.size() >= tile_limit()) blocked_tile_credit++;
       end
-      if (!header_tile && !sector_valid && credits_owed == 0 && (acks_owed == 0 || hold_acks)) return 1'b0;
+      if (hold_acks && acks_owed > 0) ledger.acks_withheld++;
+      if (hold_credits && credits_owed > 0) ledger.credits_withheld++;
+      if (!header_tile && !sector_valid && (credits_owed == 0 || hold_credits) && (acks_owed == 0 || hold_acks))
+        return 1'b0;
 
       if (stop_after_beats > 0) begin
         stop_after_beats--;
         if (stop_after_beats == 0) tx_stall = 1'b1;
       end
-      credits = credits_owed > 7 ? 7 : credits_owed;
+      credits = hold_credits ? 0 : credits_owed > 7 ? 7 : credits_owed;
       acks = hold_acks ? 0 : acks_owed > 7 ? 7 : acks_owed;
       credits_owed -= credits;
       acks_owed -= acks;
diff -ruN a/rxe_reference_pkg.sv b/rxe_reference_pkg.sv
--- a/rxe_reference_pkg.sv
+++ b/rxe_reference_pkg.sv
@@ -697,4 +697,166 @@
     endfunction
   endclass
 
+  // Status registers of release 1.1. Each follows its own domain's reset, and the model holds what a read may
+  // return as a range: exact where the bench has stopped the events, wider where the ports cannot show the cycle.
+  typedef enum int {STATUS_CORE, STATUS_LINK} status_domain_t;
+  typedef enum int {STATUS_RW, STATUS_RO, STATUS_RC} status_access_t;
+
+  class rxe_status_register;
+    logic [7:0] address;
+    string name;
+    status_domain_t domain;
+    status_access_t access;
+    logic [15:0] reset_value;
+    int low;
+    int high;
+    // a window: the domain cycles between which it restarted last
+    bit window;
+    longint start_early;
+    longint start_late;
+
+    function new(logic [7:0] register_address, string register_name, status_domain_t register_domain,
+                 status_access_t register_access, bit is_window);
+      address = register_address;
+      name = register_name;
+      domain = register_domain;
+      access = register_access;
+      reset_value = 16'd0;
+      window = is_window;
+      low = 0;
+      high = 0;
+      start_early = 0;
+      start_late = 0;
+    endfunction
+  endclass
+
+  class rxe_status_model;
+    localparam int SATURATED = 16'hffff;
+    // A window reads 0 in the cycle its domain leaves reset or its write lands, and steps once a cycle after.
+    // The domain leaves reset on the second edge after its port rises.
+    localparam int RELEASE_EDGES = 2;
+
+    rxe_status_register registers[logic [7:0]];
+    rxe_status_register out_live_peak;
+    rxe_status_register arr_live_peak;
+    rxe_status_register tile_credit_waits;
+    rxe_status_register core_window;
+    rxe_status_register sector_credit_waits;
+    rxe_status_register link_window;
+
+    function new();
+      out_live_peak = add(REG_OUT_LIVE_PEAK, "OUT_LIVE_PEAK", STATUS_CORE, STATUS_RW, 1'b0);
+      arr_live_peak = add(REG_ARR_LIVE_PEAK, "ARR_LIVE_PEAK", STATUS_CORE, STATUS_RW, 1'b0);
+      tile_credit_waits = add(REG_TILE_CREDIT_WAITS, "TILE_CREDIT_WAITS", STATUS_CORE, STATUS_RO, 1'b0);
+      core_window = add(REG_CORE_WINDOW, "CORE_WINDOW", STATUS_CORE, STATUS_RC, 1'b1);
+      sector_credit_waits = add(REG_SECTOR_CREDIT_WAITS, "SECTOR_CREDIT_WAITS", STATUS_LINK, STATUS_RO, 1'b0);
+      link_window = add(REG_LINK_WINDOW, "LINK_WINDOW", STATUS_LINK, STATUS_RC, 1'b1);
+    endfunction
+
+    function rxe_status_register add(logic [7:0] address, string name, status_domain_t domain,
+                                     status_access_t access, bit window);
+      rxe_status_register register;
+      register = new(address, name, domain, access, window);
+      registers[address] = register;
+      return register;
+    endfunction
+
+    function bit holds(logic [7:0] address);
+      return registers.exists(address);
+    endfunction
+
+    function string name(logic [7:0] address);
+      return registers[address].name;
+    endfunction
+
+    // the domain's port rose after the edge counted as release_cycle
+    function void domain_reset(status_domain_t domain, longint release_cycle);
+      foreach (registers[address]) begin
+        if (registers[address].domain != domain) continue;
+        registers[address].low = int'(registers[address].reset_value);
+        registers[address].high = int'(registers[address].reset_value);
+        registers[address].start_early = release_cycle + RELEASE_EDGES;
+        registers[address].start_late = release_cycle + RELEASE_EDGES;
+      end
+    endfunction
+
+    // A ring write between the domain cycles first_cycle and last_cycle. A peak loads the live count, which
+    // the bench knows only where it is stable (live_low = live_high); the data is ignored. A window write
+    // restarts the window and clears its wait count. RO registers ignore writes.
+    function void written(logic [7:0] address, longint first_cycle, longint last_cycle, int live_low = 0,
+                          int live_high = 0);
+      rxe_status_register register;
+      register = registers[address];
+      case (register.access)
+        STATUS_RW: begin
+          register.low = live_low;
+          register.high = live_high;
+        end
+        STATUS_RC: begin
+          register.start_early = first_cycle;
+          register.start_late = last_cycle;
+          if (register == core_window) begin
+            tile_credit_waits.low = 0;
+            tile_credit_waits.high = 0;
+          end else begin
+            sector_credit_waits.low = 0;
+            sector_credit_waits.high = 0;
+          end
+        end
+        default: ;
+      endcase
+    endfunction
+
+    // A peak after traffic whose live counts the bench does not know: it may have risen up to the limit
+    function void peaks_open(int out_limit, int arr_limit);
+      if (out_live_peak.high < out_limit) out_live_peak.high = out_limit;
+      if (arr_live_peak.high < arr_limit) arr_live_peak.high = arr_limit;
+    endfunction
+
+    // live counts the bench knows, with the traffic stopped
+    function void live_known(int out_live, int arr_live);
+      if (out_live_peak.low < out_live) out_live_peak.low = out_live;
+      if (out_live_peak.high < out_live) out_live_peak.high = out_live;
+      if (arr_live_peak.low < arr_live) arr_live_peak.low = arr_live;
+      if (arr_live_peak.high < arr_live) arr_live_peak.high = arr_live;
+    endfunction
+
+    // wait cycles the bench has derived for a stretch of traffic, as a range
+    function void waits_add(status_domain_t domain, int low, int high);
+      rxe_status_register register;
+      register = domain == STATUS_CORE ? tile_credit_waits : sector_credit_waits;
+      register.low = register.low + low;
+      register.high = register.high + high;
+      if (register.low > SATURATED) register.low = SATURATED;
+      if (register.high > SATURATED) register.high = SATURATED;
+    endfunction
+
+    function void waits_set(status_domain_t domain, int low, int high);
+      rxe_status_register register;
+      register = domain == STATUS_CORE ? tile_credit_waits : sector_credit_waits;
+      register.low = low;
+      register.high = high;
+    endfunction
+
+    // what a read sampled between the domain cycles first_cycle and last_cycle may return
+    function void expected(logic [7:0] address, longint first_cycle, longint last_cycle, output int low,
+                           output int high);
+      rxe_status_register register;
+      longint elapsed_low;
+      longint elapsed_high;
+      register = registers[address];
+      if (!register.window) begin
+        low = register.low;
+        high = register.high;
+        return;
+      end
+      elapsed_low = first_cycle - register.start_late - 1;
+      elapsed_high = last_cycle - register.start_early + 1;
+      if (elapsed_low < 0) elapsed_low = 0;
+      low = elapsed_low > SATURATED ? SATURATED : int'(elapsed_low);
+      high = elapsed_high > SATURATED ? SATURATED : int'(elapsed_high);
+    endfunction
+
+  endclass
+
 endpackage
