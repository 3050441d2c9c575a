diff -ruN a/poolet_rxe.sv b/poolet_rxe.sv
--- a/poolet_rxe.sv
+++ b/poolet_rxe.sv
@@ -119,6 +119,7 @@
   logic         core_ready_link;
   logic         link_enable;
   logic [7:0]   sector_credits;
+  logic         sector_credit_wait;
   logic         outgoing_header_valid;
   tile_header_t outgoing_header;
   logic         outgoing_header_pop;
@@ -550,7 +551,8 @@
     .sector_data(outgoing_data),
     .credits_returned(credits_returned),
     .slots_freed(arriving_slots_freed),
-    .arrivals_retired(arrivals_retired_link)
+    .arrivals_retired(arrivals_retired_link),
+    .sector_credit_wait(sector_credit_wait)
   );
 
   rxe_link_session u_link_session (
@@ -584,7 +586,8 @@
     .link_enable(link_enable),
     .session_state(session_state),
     .sector_credits(sector_credits),
-    .quiet_entry(quiet_entry)
+    .quiet_entry(quiet_entry),
+    .sector_credit_wait(sector_credit_wait)
   );
 
   // Chains are stitched by the flow, which drives the scan outputs.
diff -ruN a/rxe_coherence.sv b/rxe_coherence.sv
--- a/rxe_coherence.sv
+++ b/rxe_coherence.sv
@@ -772,6 +772,14 @@
   logic register_write;
   logic [15:0] register_value;
 
+  // release 1.1 status: live-count peaks, and the tile-credit wait counted over a window of core cycles
+  logic [6:0]  out_live_peak;
+  logic [6:0]  arr_live_peak;
+  logic        tile_credit_wait;
+  logic        tile_credit_waited;
+  logic [15:0] tile_credit_waits;
+  logic [15:0] core_window;
+
   assign register_access = reg_req && !reg_ack;
   assign register_write = register_access && reg_write;
 
@@ -787,6 +795,10 @@
       REG_RESENDS: register_value = resends;
       REG_BANK_CONFLICTS: register_value = bank_conflicts;
       REG_SNOOP_HITS: register_value = snoop_hits;
+      REG_OUT_LIVE_PEAK: register_value = {9'd0, out_live_peak};
+      REG_ARR_LIVE_PEAK: register_value = {9'd0, arr_live_peak};
+      REG_TILE_CREDIT_WAITS: register_value = tile_credit_waits;
+      REG_CORE_WINDOW: register_value = core_window;
       default: register_value = 16'd0;
     endcase
   end
@@ -849,4 +861,48 @@
     end
   end
 
+  // Peaks: a write loads the live count as it stands, whatever the data
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      out_live_peak <= '0;
+      arr_live_peak <= '0;
+    end else begin
+      if ((register_write && reg_addr == REG_OUT_LIVE_PEAK) || out_live > out_live_peak) begin
+        out_live_peak <= out_live;
+      end
+      if ((register_write && reg_addr == REG_ARR_LIVE_PEAK) || arr_live > arr_live_peak) begin
+        arr_live_peak <= arr_live;
+      end
+    end
+  end
+
+  // Tile-credit wait: while the core runs, the oldest queued command could commit in every other respect (no
+  // rule 2 wait pending or found at commit, room in the outgoing header queue) and the live outgoing entries
+  // have reached the tile limit. Counted a cycle late from a registered copy.
+  assign tile_credit_wait = running
+                            && queue_count != '0
+                            && !waiting
+                            && !(l3_valid && l3_rule_two)
+                            && ohq_room
+                            && !(8'(out_live) < tile_limit);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      tile_credit_waited <= 1'b0;
+    end else begin
+      tile_credit_waited <= tile_credit_wait;
+    end
+  end
+
+  // The window counts core cycles from reset or its last write and stops at 0xFFFF; the wait count stops with it
+  always_ff @(posedge clk) begin
+    if (!rst_n || (register_write && reg_addr == REG_CORE_WINDOW)) begin
+      core_window <= '0;
+      tile_credit_waits <= '0;
+    end else if (core_window != 16'hffff) begin
+      core_window <= core_window + 16'd1;
+      tile_credit_waits <= tile_credit_waits + 16'(tile_credit_waited);
+    end
+  end
+
 endmodule
diff -ruN a/rxe_flit_pack.sv b/rxe_flit_pack.sv
--- a/rxe_flit_pack.sv
+++ b/rxe_flit_pack.sv
@@ -35,7 +35,9 @@
   // returns
   input  logic [2:0]            credits_returned,
   input  logic [7:0]            slots_freed,
-  input  logic [7:0]            arrivals_retired
+  input  logic [7:0]            arrivals_retired,
+  // traffic may go, a sector is owed and ready, and no sector credit is held
+  output logic                  sector_credit_wait
 );
 
   import rxe_pkg::*;
@@ -129,6 +131,8 @@
   assign send_traffic = traffic_ok & (take_header | take_sector | (acks_now != 3'd0) | (credits_now != 3'd0));
   assign beat = send_sync | send_traffic;
 
+  assign sector_credit_wait = traffic_ok & sector_owed & sector_ready & (sector_credits == 8'd0);
+
   assign header_pop = take_header;
   assign header_drain = ~up;
   assign sector_read = take_sector;
diff -ruN a/rxe_link_regs.sv b/rxe_link_regs.sv
--- a/rxe_link_regs.sv
+++ b/rxe_link_regs.sv
@@ -13,7 +13,8 @@
   output logic              link_enable,
   input  rxe_pkg::session_t session_state,
   input  logic [7:0]        sector_credits,
-  input  logic              quiet_entry
+  input  logic              quiet_entry,
+  input  logic              sector_credit_wait
 );
 
   import rxe_pkg::*;
@@ -22,6 +23,9 @@
   logic        clear_restarts;
   logic [15:0] restarts;
   logic [15:0] read_value;
+  logic        sector_credit_waited;
+  logic [15:0] sector_credit_waits;
+  logic [15:0] link_window;
 
   // handshake
   // The access happens once, on the cycle the request is first seen, and
@@ -34,6 +38,8 @@
       REG_LINK_CTRL: read_value = {15'd0, link_enable};
       REG_LINK_STATUS: read_value = {sector_credits, 6'd0, session_state};
       REG_LINK_RESTARTS: read_value = restarts;
+      REG_SECTOR_CREDIT_WAITS: read_value = sector_credit_waits;
+      REG_LINK_WINDOW: read_value = link_window;
       default: read_value = 16'd0;
     endcase
   end
@@ -70,4 +76,24 @@
     end
   end
 
+  // Sector-credit wait of the packer, counted a cycle late from a registered copy over a window of link cycles
+  // that stops at 0xFFFF; a write to LINK_WINDOW starts a new window and clears the wait count
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sector_credit_waited <= 1'b0;
+    end else begin
+      sector_credit_waited <= sector_credit_wait;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || (access & reg_write & (reg_addr == REG_LINK_WINDOW))) begin
+      link_window <= '0;
+      sector_credit_waits <= '0;
+    end else if (link_window != 16'hffff) begin
+      link_window <= link_window + 16'd1;
+      sector_credit_waits <= sector_credit_waits + 16'(sector_credit_waited);
+    end
+  end
+
 endmodule
diff -ruN a/rxe_pkg.sv b/rxe_pkg.sv
--- a/rxe_pkg.sv
+++ b/rxe_pkg.sv
@@ -94,8 +94,14 @@
   localparam logic [7:0] REG_RESENDS = 8'h15;
   localparam logic [7:0] REG_BANK_CONFLICTS = 8'h16;
   localparam logic [7:0] REG_SNOOP_HITS = 8'h17;
+  localparam logic [7:0] REG_OUT_LIVE_PEAK = 8'h18;
+  localparam logic [7:0] REG_ARR_LIVE_PEAK = 8'h19;
+  localparam logic [7:0] REG_TILE_CREDIT_WAITS = 8'h1A;
+  localparam logic [7:0] REG_CORE_WINDOW = 8'h1B;
   localparam logic [7:0] REG_LINK_STATUS = 8'h20;
   localparam logic [7:0] REG_LINK_RESTARTS = 8'h21;
+  localparam logic [7:0] REG_SECTOR_CREDIT_WAITS = 8'h22;
+  localparam logic [7:0] REG_LINK_WINDOW = 8'h23;
 
   localparam logic [15:0] ID_VALUE = 16'h5258;
 
