// Partner engine on the other die, and the die-to-die adapter between the two
package rxe_partner_pkg;
  import rxe_pkg::*;
  import rxe_reference_pkg::*;

  class rxe_beat;
    logic [63:0] header;
    logic [511:0] payload;
    longint due;
    rxe_tile started;

    function new(logic [63:0] beat_header, logic [511:0] beat_payload, longint due_cycle);
      header = beat_header;
      payload = beat_payload;
      due = due_cycle;
      started = null;
    endfunction
  endclass

  // Fixed-latency pipe, in link cycles
  class rxe_beat_pipe;
    rxe_beat beats[$];

    function void push(logic [63:0] header, logic [511:0] payload, longint due, rxe_tile started = null);
      rxe_beat beat;
      beat = new(header, payload, due);
      beat.started = started;
      beats.push_back(beat);
    endfunction

    function rxe_beat pop_due(longint now);
      if (beats.size() == 0) return null;
      if (beats[0].due <= now) return beats.pop_front();
      return null;
    endfunction
  endclass

  class rxe_return;
    longint due;
    int credits;
    int acks;
  endclass

  // The engine's end-to-end credits as the partner has given them, counted at the adapter's ports: tiles and
  // sectors the engine has launched against acknowledgements and sector credits driven back. The partner
  // counts the link cycles in which it left the engine without a credit, and the stretches of them. The engine
  // may run out a little before the port shows it and get a return a little after, so the partner also counts
  // the stretches in which the engine came within a margin of its credit.
  class rxe_credit_ledger;
    localparam int TILE_MARGIN = 16;
    localparam int SECTOR_MARGIN = 16;

    int tiles_out;
    int sectors_out;
    int tile_credit_less;
    int sector_credit_less;
    int tile_stretches;
    int sector_stretches;
    int tile_near_stretches;
    int sector_near_stretches;
    int tile_sure;
    int sector_sure;
    int acks_withheld;
    int credits_withheld;
    bit tile_less_last;
    bit sector_less_last;
    bit tile_near_last;
    bit sector_near_last;

    function new();
      session();
      clear_tiles();
      clear_sectors();
    endfunction

    function void session();
      tiles_out = 0;
      sectors_out = 0;
      tile_less_last = 1'b0;
      sector_less_last = 1'b0;
      tile_near_last = 1'b0;
      sector_near_last = 1'b0;
    endfunction

    function void clear_tiles();
      tile_credit_less = 0;
      tile_stretches = 0;
      tile_near_stretches = 0;
      tile_sure = 0;
      acks_withheld = 0;
    endfunction

    function void clear_sectors();
      sector_credit_less = 0;
      sector_stretches = 0;
      sector_near_stretches = 0;
      sector_sure = 0;
      credits_withheld = 0;
    endfunction

    function void launched(bit tile, bit sector);
      if (tile) tiles_out++;
      if (sector) sectors_out++;
    endfunction

    function void returned(int acks, int credits);
      tiles_out -= acks;
      sectors_out -= credits;
    endfunction

    // One link cycle. A sure cycle is one without a credit in which the bench knows that the engine has a
    // command queued (tiles) or a sector owed and ready with an adapter credit (sectors), in this cycle and
    // the one before.
    function void cycle(int tile_limit, int slot_limit, bit command_queued, bit sector_waiting);
      bit tile_less;
      bit sector_less;
      bit tile_near;
      bit sector_near;
      tile_less = tile_limit > 0 && tiles_out >= tile_limit;
      sector_less = slot_limit > 0 && sectors_out >= slot_limit;
      tile_near = tile_limit > 0 && tiles_out >= tile_limit - TILE_MARGIN;
      sector_near = slot_limit > 0 && sectors_out >= slot_limit - SECTOR_MARGIN;
      if (tile_near && !tile_near_last) tile_near_stretches++;
      if (sector_near && !sector_near_last) sector_near_stretches++;
      tile_near_last = tile_near;
      sector_near_last = sector_near;
      if (tile_less) tile_credit_less++;
      if (sector_less) sector_credit_less++;
      if (tile_less && !tile_less_last) tile_stretches++;
      if (sector_less && !sector_less_last) sector_stretches++;
      if (tile_less && tile_less_last && command_queued) tile_sure++;
      if (sector_less && sector_less_last && sector_waiting) sector_sure++;
      tile_less_last = tile_less;
      sector_less_last = sector_less;
    endfunction
  endclass

  // The other die's engine, built alike, seen through its link session and headers
  class rxe_partner_engine;
    // sizes and knobs
    int advertised_slots;
    int advertised_tiles;
    int tiles_in_flight;
    int restart_cycles;
    bit tx_stall;
    int stop_after_beats;
    int credit_cap;
    int send_percent;
    bit early_commands;
    bit pack_ahead;
    // a clear tile's header may ride with a later sector of the tile before it
    bit fill_clear;
    bit hold_acks;
    bit hold_credits;
    bit header_before_acks;
    bit strict_headers;
    rxe_credit_ledger ledger;
    rxe_random random;

    // link session
    session_t state;
    longint cycle;
    int quiet_cycles;
    int sync_timer;
    bit heard_pending;
    bit sync_race;
    bit race_listen_sync;
    int core_restart_timer;
    int restarts;
    int dropped_beats;

    // what we may send to the engine
    int engine_slots;
    int engine_tiles;
    int sector_credits;
    int sectors_outstanding;
    int out_tile_limit;
    rxe_tile tx_queue[$];
    rxe_tile tx_lacking[$];
    rxe_tile tx_unacked[$];
    int tiles_sent;
    int sectors_sent;
    int blocked_sector_credit;
    int blocked_tile_credit;

    // what the engine sends us
    rxe_sector_owner rx_owner;
    rxe_tile rx_live[$];
    rxe_return scheduled[$];
    int credits_owed;
    int acks_owed;
    rxe_tile head_tile;
    int head_acks_ahead;
    real deliver_cycle;
    real fabric_cycles;
    int slots_used;
    int tiles_unacked;
    int tiles_received;
    int sectors_received;
    int ownership_errors;
    int stale_drops;
    rxe_metadata_model cache;
    string failures[$];

    // acknowledgements that delivered tiles return, and in-order retirement
    int ack_delay;
    int credit_delay;
    int fabric_wait;
    // sector credits kept back from the engine, so that the rest circulate alone
    int credit_withhold;
    int credits_kept;
    bit cut_through;

    function new(rxe_random generator);
      random = generator;
      advertised_slots = SLOTS;
      advertised_tiles = 80;
      tiles_in_flight = 80;
      restart_cycles = 300;
      tx_stall = 1'b0;
      stop_after_beats = -1;
      credit_cap = 0;
      send_percent = 100;
      early_commands = 1'b0;
      pack_ahead = 1'b0;
      fill_clear = 1'b0;
      hold_acks = 1'b0;
      hold_credits = 1'b0;
      header_before_acks = 1'b0;
      strict_headers = 1'b0;
      ledger = new();
      ack_delay = 3;
      credit_delay = 3;
      fabric_wait = 0;
      credit_withhold = 0;
      credits_kept = 0;
      cut_through = 1'b0;
      fabric_cycles = 1.0;
      sync_race = 1'b0;
      cycle = 0;
      restarts = 0;
      dropped_beats = 0;
      ownership_errors = 0;
      stale_drops = 0;
      tiles_sent = 0;
      sectors_sent = 0;
      blocked_sector_credit = 0;
      blocked_tile_credit = 0;
      tiles_received = 0;
      sectors_received = 0;
      out_tile_limit = 80;
      rx_owner = new();
      cache = new();
      reset_session();
    endfunction

    function void fail(string text);
      failures.push_back(text);
    endfunction

    function void reset_session();
      state = SESSION_QUIET;
      quiet_cycles = 0;
      sync_timer = 0;
      heard_pending = 1'b0;
      race_listen_sync = 1'b0;
      core_restart_timer = restart_cycles;
      engine_slots = 0;
      engine_tiles = 0;
      sector_credits = 0;
      sectors_outstanding = 0;
      tx_lacking.delete();
      tx_unacked.delete();
      rx_owner.clear();
      rx_live.delete();
      scheduled.delete();
      credits_owed = 0;
      acks_owed = 0;
      head_tile = null;
      head_acks_ahead = 0;
      deliver_cycle = 0;
      slots_used = 0;
      tiles_unacked = 0;
      cache.clear();
    endfunction

    // the partner's own reset, or its session leaving UP
    function void restart();
      restarts++;
      reset_session();
    endfunction

    function bit is_up();
      return state == SESSION_UP;
    endfunction

    function int tile_limit();
      int limit;
      limit = tiles_in_flight;
      if (engine_tiles < limit) limit = engine_tiles;
      if (out_tile_limit < limit) limit = out_tile_limit;
      return limit;
    endfunction

    function void enter_up();
      state = SESSION_UP;
      sector_credits = engine_slots;
      sectors_outstanding = 0;
    endfunction

    // one link cycle passes
    function void step();
      rxe_return due_return;
      int credits;
      cycle++;
      if (core_restart_timer > 0) core_restart_timer--;
      if (state == SESSION_QUIET) begin
        quiet_cycles++;
        if (quiet_cycles >= 256 && core_restart_timer == 0) state = SESSION_LISTEN;
      end
      if (sync_timer > 0) sync_timer--;
      while (scheduled.size() > 0) begin
        if (scheduled[0].due > cycle) break;
        due_return = scheduled.pop_front();
        slots_used -= due_return.credits;
        credits = due_return.credits < credit_withhold ? due_return.credits : credit_withhold;
        credit_withhold -= credits;
        credits_kept += credits;
        credits_owed += due_return.credits - credits;
        acks_owed += due_return.acks;
      end
    endfunction

    // a beat from the engine, after the adapter and the partner's own pipeline
    function void receive(logic [63:0] header, logic [511:0] payload);
      tile_fields_t fields;
      logic [1:0] kind;
      int credits;
      int acks;
      rxe_tile tile;
      rxe_tile owner;
      rxe_tile complete;
      kind = header[H_KIND_LSB +: 2];
      if (kind == KIND_SYNC) begin
        engine_slots = int'(header[S_SLOTS_LSB +: 8]);
        engine_tiles = int'(header[S_TILES_LSB +: 8]);
        case (state)
          SESSION_LISTEN: begin
            if (header[H_HEARD]) begin
              heard_pending = 1'b1;
              enter_up();
            end else begin
              state = SESSION_HEARD;
              sync_timer = 0;
              if (sync_race) begin
                sync_race = 1'b0;
                race_listen_sync = 1'b1;
              end
            end
          end
          SESSION_HEARD: if (header[H_HEARD]) begin
            heard_pending = 1'b1;
            enter_up();
          end
          SESSION_UP: if (!header[H_HEARD]) restart();
          default: ;
        endcase
        return;
      end
      if (state != SESSION_UP) begin
        dropped_beats++;
        return;
      end
      if (kind == 2'b11) fail("reserved header kind from the engine");

      // returns
      credits = int'(header[H_CREDITS_LSB +: 3]);
      acks = int'(header[H_ACKS_LSB +: 3]);
      if (credits > sectors_outstanding)
        fail($sformatf("engine returned %0d sector credits with %0d outstanding", credits, sectors_outstanding));
      else begin
        sectors_outstanding -= credits;
        sector_credits += credits;
      end
      if (acks > tx_unacked.size())
        fail($sformatf("engine returned %0d acknowledgements with %0d tiles unacknowledged", acks,
                       tx_unacked.size()));
      else for (int i = 0; i < acks; i++) void'(tx_unacked.pop_front());

      // a tile and its sectors
      if (kind == KIND_TILE) begin
        fields = header[TILE_FIELD_BITS-1:0];
        tile = new(0, fields);
        tile.version = header[H_VERSION_LSB +: 8];
        tile.fresh = header[H_FRESH];
        arrive(tile);
        rx_owner.command(tile);
        tiles_received++;
        tiles_unacked++;
        if (tiles_unacked > tile_limit() && tile_limit() > 0)
          fail($sformatf("engine has %0d tiles unacknowledged, limit %0d", tiles_unacked, tile_limit()));
        if (tile.sectors() == 0) finish_tile(tile);
      end
      if (header[H_SECTOR_VALID]) begin
        complete = rx_owner.sector(payload, owner);
        if (owner == null) fail("engine sent a sector with no command lacking sectors");
        else begin
          if (cut_through) take_sector(complete != null);
          sectors_received++;
          slots_used++;
          if (slots_used > advertised_slots)
            fail($sformatf("engine overran the partner's %0d arriving slots", advertised_slots));
        end
        if (complete != null) finish_tile(complete);
      end
    endfunction

    // kept in order of the cycle due
    function void schedule_return(longint due, int credits, int acks);
      rxe_return slot_return;
      int position;
      slot_return = new();
      slot_return.due = due;
      slot_return.credits = credits;
      slot_return.acks = acks;
      position = scheduled.size();
      while (position > 0 && scheduled[position - 1].due > due) position--;
      scheduled.insert(position, slot_return);
    endfunction

    // rules 3, 6 and 8 as the partner applies them
    function void arrive(rxe_tile tile);
      logic [7:0] reference_version;
      bit reference_valid;
      bit owned;
      owned = 1'b0;
      foreach (tx_unacked[i]) if (tx_unacked[i].fields.tile == tile.fields.tile) owned = 1'b1;
      reference_valid = cache.lookup(tile.fields.tile, reference_version);
      for (int i = rx_live.size() - 1; i >= 0; i--)
        if (rx_live[i].fields.tile == tile.fields.tile) begin
          reference_valid = 1'b1;
          reference_version = rx_live[i].version;
          break;
        end
      if (owned) begin
        tile.deliver = 1'b0;
        ownership_errors++;
      end else if (!tile.fresh && reference_valid && !version_newer(tile.version, reference_version)) begin
        tile.deliver = 1'b0;
        stale_drops++;
      end
      rx_live.push_back(tile);
    endfunction

    // One of our sectors taken by the partner's fabric, in order, one every fabric_cycles link cycles and no
    // sooner than fabric_wait link cycles after it came in. Its slot is freed as it is taken, and the tile is
    // acknowledged ack_delay link cycles after its last sector.
    function void take_sector(bit last);
      longint taken;
      if (deliver_cycle < cycle + fabric_wait) deliver_cycle = cycle + fabric_wait;
      taken = longint'($ceil(deliver_cycle));
      schedule_return(taken + credit_delay, 1, 0);
      deliver_cycle += fabric_cycles;
      if (last) schedule_return(taken + ack_delay, 0, 1);
    endfunction

    // The partner's fabric takes a whole tile's sectors one every fabric_cycles link cycles, and each frees its
    // slot as it goes. With cut_through each sector was taken as it came in, by take_sector.
    function void finish_tile(rxe_tile tile);
      longint taken;
      if (cut_through) begin
        if (tile.sectors() == 0) begin
          if (deliver_cycle < cycle + fabric_wait) deliver_cycle = cycle + fabric_wait;
          schedule_return(longint'($ceil(deliver_cycle)) + ack_delay, 0, 1);
        end
      end else begin
        if (deliver_cycle < cycle) deliver_cycle = cycle;
        taken = longint'($ceil(deliver_cycle));
        for (int i = 0; i < tile.sectors(); i++) begin
          taken = longint'($ceil(deliver_cycle));
          schedule_return(taken + credit_delay, 1, 0);
          deliver_cycle += fabric_cycles;
        end
        schedule_return(taken + ack_delay, 0, 1);
      end
      tiles_unacked--;
      if (tile.deliver) cache.write(tile.fields, tile.version);
      foreach (rx_live[i]) if (rx_live[i] == tile) begin
        rx_live.delete(i);
        break;
      end
    endfunction

    // a tile of the partner's fabric, queued for the engine
    function void queue_tile(rxe_tile tile);
      tx_queue.push_back(tile);
    endfunction

    function bit tx_idle();
      return tx_queue.size() == 0 && tx_lacking.size() == 0;
    endfunction

    function bit can_send_sector();
      if (sector_credits <= 0) return 1'b0;
      if (credit_cap > 0 && sectors_outstanding >= credit_cap) return 1'b0;
      return 1'b1;
    endfunction

    function void assign_version(rxe_tile tile);
      logic [7:0] cached;
      if (tile.forced) begin
        cache.write(tile.fields, tile.version);
        return;
      end
      if (cache.lookup(tile.fields.tile, cached)) begin
        tile.version = cached + 8'd1;
        tile.fresh = 1'b0;
      end else begin
        tile.version = 8'd0;
        tile.fresh = 1'b1;
      end
      cache.write(tile.fields, tile.version);
    endfunction

    // the next beat toward the engine, when the adapter has a credit for it; 0 when there is none
    function bit transmit(output logic [63:0] header, output logic [511:0] payload, output rxe_tile started);
      bit sector_valid;
      bit header_tile;
      bit header_clear;
      int credits;
      int acks;
      rxe_tile tile;
      rxe_tile owner;
      header = '0;
      payload = '0;
      started = null;
      if (tx_stall) return 1'b0;

      // session beats
      if (state != SESSION_UP || heard_pending) begin
        if (heard_pending) begin
          heard_pending = 1'b0;
          header = make_header(KIND_SYNC, 1'b0, 1'b1, 0, 0, 1'b0, 8'd0,
                               42'(advertised_slots) | (42'(advertised_tiles) << S_TILES_LSB));
          sync_timer = 32;
          return 1'b1;
        end
        if (race_listen_sync) begin
          race_listen_sync = 1'b0;
          header = make_header(KIND_SYNC, 1'b0, 1'b0, 0, 0, 1'b0, 8'd0,
                               42'(advertised_slots) | (42'(advertised_tiles) << S_TILES_LSB));
          return 1'b1;
        end
        if (sync_race && state == SESSION_LISTEN) return 1'b0;
        if (sync_timer == 0) begin
          header = make_header(KIND_SYNC, 1'b0, state == SESSION_HEARD, 0, 0, 1'b0, 8'd0,
                               42'(advertised_slots) | (42'(advertised_tiles) << S_TILES_LSB));
          sync_timer = 32;
          return 1'b1;
        end
        return 1'b0;
      end

      if (send_percent < 100 && !random.chance(send_percent)) return 1'b0;

      // a sector of the oldest started tile
      sector_valid = 1'b0;
      if (tx_lacking.size() > 0 && can_send_sector()) begin
        owner = tx_lacking[0];
        payload = owner.data[owner.received];
        owner.received++;
        if (owner.received == owner.sectors()) void'(tx_lacking.pop_front());
        sector_valid = 1'b1;
      end

      // A new tile's header, with its first sector or alone when it has none. Like the engine, the partner lets
      // it leave only in a beat that carries every acknowledgement it owed when the tile came to the head, unless
      // the bench lets headers overtake them or withholds acknowledgements altogether.
      acks = hold_acks ? 0 : acks_owed > 7 ? 7 : acks_owed;
      if (tx_queue.size() > 0 && tx_queue[0] != head_tile) begin
        head_tile = tx_queue[0];
        head_acks_ahead = acks_owed;
      end
      header_clear = header_before_acks || hold_acks || head_acks_ahead <= acks;
      // With strict_headers a header goes only once the tile before it has sent its last sector, with its own
      // first sector when a sector credit allows and alone otherwise, and a clear tile's header no earlier than
      // the beat of that last sector, or with fill_clear with any later sector of the tile before it.
      header_tile = 1'b0;
      if (tx_queue.size() > 0 && tx_unacked.size() < tile_limit() && header_clear) begin
        tile = tx_queue[0];
        if (tile.sectors() == 0)
          header_tile = pack_ahead || !strict_headers || tx_lacking.size() == 0 || (fill_clear && sector_valid);
        else if (!sector_valid && tx_lacking.size() == 0 && can_send_sector()) begin
          header_tile = 1'b1;
          payload = tile.data[0];
          tile.received = 1;
          sector_valid = 1'b1;
          if (tile.sectors() > 1) tx_lacking.push_back(tile);
        end else if (strict_headers && !pack_ahead && !sector_valid && tx_lacking.size() == 0) begin
          header_tile = 1'b1;
          tile.received = 0;
          tx_lacking.push_back(tile);
        end else if ((pack_ahead && tx_lacking.size() < 4) ||
                     (early_commands && tx_lacking.size() < 2 && random.chance(30))) begin
          header_tile = 1'b1;
          tile.received = 0;
          tx_lacking.push_back(tile);
        end
      end

      if (sector_valid) begin
        sector_credits--;
        sectors_outstanding++;
        sectors_sent++;
      end
      if (!sector_valid && (tx_lacking.size() > 0 || tx_queue.size() > 0)) begin
        if (!can_send_sector()) blocked_sector_credit++;
        else if (tx_unacked.size() >= tile_limit()) blocked_tile_credit++;
      end
      if (hold_acks && acks_owed > 0) ledger.acks_withheld++;
      if (hold_credits && credits_owed > 0) ledger.credits_withheld++;
      if (!header_tile && !sector_valid && (credits_owed == 0 || hold_credits) && (acks_owed == 0 || hold_acks))
        return 1'b0;

      if (stop_after_beats > 0) begin
        stop_after_beats--;
        if (stop_after_beats == 0) tx_stall = 1'b1;
      end
      credits = hold_credits ? 0 : credits_owed > 7 ? 7 : credits_owed;
      credits_owed -= credits;
      acks_owed -= acks;
      head_acks_ahead = head_acks_ahead > acks ? head_acks_ahead - acks : 0;
      if (header_tile) begin
        tile = tx_queue.pop_front();
        assign_version(tile);
        tx_unacked.push_back(tile);
        tiles_sent++;
        started = tile;
        header = make_header(KIND_TILE, sector_valid, 1'b0, credits, acks, tile.fresh, tile.version,
                             tile.fields);
      end else begin
        header = make_header(KIND_NONE, sector_valid, 1'b0, credits, acks, 1'b0, 8'd0, '0);
      end
      return 1'b1;
    endfunction

    function void release_credits();
      credit_withhold = 0;
      credits_owed += credits_kept;
      credits_kept = 0;
    endfunction

    function bit quiet();
      return tx_idle() && tx_unacked.size() == 0 && credits_owed == 0 && acks_owed == 0 && credits_kept == 0 &&
             scheduled.size() == 0 && rx_owner.idle();
    endfunction
  endclass

endpackage
