// Transaction-level reference model of one Poolet-RXE engine
package rxe_reference_pkg;
  import rxe_pkg::*;

  // Margins around events that the ports cannot show exactly. A snoop or an arriving tile that falls inside
  // one of these windows may go either way, and the model then accepts both outcomes. An outgoing tile can
  // stay live long after its acknowledgement while RESENDs cannot leave, so that window is wide.
  localparam realtime RETIRE_WINDOW_NS = 2000.0;
  localparam realtime WRITE_WINDOW_NS = 10.0;

  // Random numbers from the bench's own generator, so that a run repeats whatever the simulator's seed
  class rxe_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 64'd0) state = 64'd1;
      void'(next64());
      void'(next64());
    endfunction

    function bit [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned n);
      if (n == 0) return 0;
      return int'(next64() % 64'(n));
    endfunction

    function int unsigned between(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [511:0] sector();
      logic [511:0] value;
      for (int i = 0; i < 8; i++) value[i*64 +: 64] = next64();
      return value;
    endfunction
  endclass

  // Metadata index, as the core pipeline document gives it: bank in bits 9:8, row in bits 7:0
  function automatic logic [9:0] meta_index(logic [31:0] tile);
    logic [1:0] bank;
    logic [7:0] row;
    bank = 2'b00;
    for (int i = 0; i < 32; i++) begin
      if (i % 3 != 1) bank[0] = bank[0] ^ tile[i];
      if (i % 3 != 0) bank[1] = bank[1] ^ tile[i];
    end
    row = tile[9:2] ^ tile[17:10] ^ tile[25:18] ^ {2'b00, tile[31:26]};
    return {bank, row};
  endfunction

  function automatic bit version_newer(logic [7:0] new_version, logic [7:0] old_version);
    logic [7:0] difference;
    difference = new_version - old_version;
    return difference >= 8'd1 && difference <= 8'd127;
  endfunction

  // Encodings
  function automatic logic [63:0] make_command(bit command_valid, bit sector_valid, logic [1:0] opcode,
                                               tile_fields_t fields);
    logic [63:0] word;
    word = '0;
    word[C_COMMAND_VALID] = command_valid;
    word[C_SECTOR_VALID] = sector_valid;
    word[C_OPCODE_LSB +: 2] = opcode;
    if (command_valid) word[TILE_FIELD_BITS-1:0] = fields;
    return word;
  endfunction

  function automatic logic [63:0] make_header(logic [1:0] kind, bit sector_valid, bit heard, int credits,
                                              int acks, bit fresh, logic [7:0] version, logic [41:0] fields);
    logic [63:0] word;
    word = '0;
    word[H_KIND_LSB +: 2] = kind;
    word[H_SECTOR_VALID] = sector_valid;
    word[H_HEARD] = heard;
    word[H_CREDITS_LSB +: 3] = 3'(credits);
    word[H_ACKS_LSB +: 3] = 3'(acks);
    word[H_FRESH] = fresh;
    word[H_VERSION_LSB +: 8] = version;
    word[41:0] = fields;
    return word;
  endfunction

  function automatic tile_fields_t make_fields(logic [31:0] tile, int sectors, int mode, int clear_index);
    tile_fields_t fields;
    fields.tile = tile;
    fields.sectors = 3'(sectors);
    fields.mode = 3'(mode);
    fields.clear_index = 4'(clear_index);
    return fields;
  endfunction

  function automatic string fields_text(tile_fields_t fields);
    return $sformatf("tile %08h sectors %0d mode %0d clear %0d", fields.tile, fields.sectors, fields.mode,
                     fields.clear_index);
  endfunction

  // One tile as it travels, with what the model expects of it
  class rxe_tile;
    int unsigned uid;
    tile_fields_t fields;
    logic [511:0] data[MAX_SECTORS];
    logic [7:0] version;
    bit fresh;
    bit forced;
    bit reference_valid;
    bit reference_doubtful;
    logic [7:0] reference_version;
    int gap;
    int received;
    bit optional;
    bit deliver;
    int snooped;
    int stale;
    bit retired;
    bit done;
    bit dropped;
    realtime accepted_ns;
    realtime header_ns;
    realtime snooped_ns;
    realtime started_ns;
    realtime registered_ns;
    realtime retired_ns;
    realtime done_ns;

    function new(int unsigned id, tile_fields_t tile_fields);
      uid = id;
      fields = tile_fields;
      version = 8'd0;
      fresh = 1'b0;
      forced = 1'b0;
      reference_valid = 1'b0;
      reference_doubtful = 1'b0;
      reference_version = 8'd0;
      gap = 0;
      received = 0;
      optional = 1'b0;
      deliver = 1'b1;
      snooped = 0;
      stale = 0;
      retired = 1'b0;
      done = 1'b0;
      dropped = 1'b0;
      accepted_ns = 0.0;
      header_ns = 0.0;
      snooped_ns = 0.0;
      started_ns = 0.0;
      registered_ns = 0.0;
      retired_ns = 0.0;
      done_ns = 0.0;
      for (int k = 0; k < MAX_SECTORS; k++) data[k] = '0;
    endfunction

    function int sectors();
      return int'(fields.sectors);
    endfunction
  endclass

  // Sector ownership: a sector belongs to the oldest command that still lacks sectors
  class rxe_sector_owner;
    rxe_tile lacking[$];
    int errors;

    function new();
      errors = 0;
    endfunction

    function void clear();
      lacking.delete();
    endfunction

    function void command(rxe_tile tile);
      tile.received = 0;
      if (tile.sectors() > 0) lacking.push_back(tile);
    endfunction

    // returns the tile that the sector completes, or null
    function rxe_tile sector(logic [511:0] value, output rxe_tile owner);
      owner = null;
      if (lacking.size() == 0) begin
        errors++;
        return null;
      end
      owner = lacking[0];
      owner.data[owner.received] = value;
      owner.received++;
      if (owner.received == owner.sectors()) begin
        void'(lacking.pop_front());
        return owner;
      end
      return null;
    endfunction

    function bit idle();
      return lacking.size() == 0;
    endfunction
  endclass

  // Metadata cache, direct mapped by the documented fold. With direct_mapped clear the model keys entries by
  // tile instead and allows a miss wherever another tile was written since, for a fold it does not know.
  class rxe_metadata_model;
    bit direct_mapped;
    bit valid[logic [31:0]];
    bit uncertain[logic [31:0]];
    tile_fields_t fields[logic [31:0]];
    logic [7:0] version[logic [31:0]];
    longint written_at[logic [31:0]];
    logic [31:0] owner[int];
    longint writes;

    function new();
      direct_mapped = 1'b1;
      clear();
    endfunction

    function void clear();
      valid.delete();
      uncertain.delete();
      fields.delete();
      version.delete();
      written_at.delete();
      owner.delete();
      writes = 0;
    endfunction

    function bit lookup(logic [31:0] address, output logic [7:0] cached_version);
      int index;
      cached_version = 8'd0;
      if (!valid.exists(address) || !valid[address]) return 1'b0;
      if (direct_mapped) begin
        index = int'(meta_index(address));
        if (!owner.exists(index) || owner[index] != address) return 1'b0;
      end
      cached_version = version[address];
      return 1'b1;
    endfunction

    // a hit that may show as a miss: an alias may have evicted it, or a snoop may have cancelled it
    function bit may_miss(logic [31:0] address);
      if (uncertain.exists(address) && uncertain[address]) return 1'b1;
      if (direct_mapped) return 1'b0;
      return written_at.exists(address) && written_at[address] != writes;
    endfunction

    function void write(tile_fields_t tile_fields, logic [7:0] tile_version);
      logic [31:0] address;
      address = tile_fields.tile;
      writes++;
      valid[address] = 1'b1;
      uncertain[address] = 1'b0;
      fields[address] = tile_fields;
      version[address] = tile_version;
      written_at[address] = writes;
      owner[int'(meta_index(address))] = address;
    endfunction

    // the entry at the tile's index is written invalid; if another tile holds it now, either may happen
    function void invalidate(logic [31:0] address);
      int index;
      index = int'(meta_index(address));
      writes++;
      valid[address] = 1'b0;
      uncertain[address] = 1'b0;
      if (direct_mapped && owner.exists(index) && owner[index] != address) make_uncertain(owner[index]);
    endfunction

    function void make_uncertain(logic [31:0] address);
      uncertain[address] = 1'b1;
    endfunction
  endclass

  // A count that the ports show only within a range
  class rxe_count_range;
    int low;
    int high;

    function new();
      low = 0;
      high = 0;
    endfunction

    function void add(bit certain);
      high++;
      if (certain) low++;
    endfunction

    function bit holds(int value);
      return value >= low && value <= high;
    endfunction

    function void clear();
      low = 0;
      high = 0;
    endfunction
  endclass

  // Our engine, as its ports should show it
  class rxe_engine_model;
    rxe_metadata_model cache;
    rxe_tile outgoing_unsent[$];
    rxe_tile outgoing_live[$];
    rxe_tile outgoing_retired[$];
    rxe_tile arriving_live[$];
    rxe_tile deliveries[$];
    rxe_tile resends[$];
    // the tile of a RESEND that may have stood for two of its copies
    logic [31:0] spare_tile;
    bit spare_valid;
    rxe_count_range ownership_errors;
    rxe_count_range stale_drops;
    rxe_count_range resend_count;
    rxe_count_range snoop_hits;
    string failures[$];
    bit restarting;
    bit stale_clear;
    int delivered_tiles;
    int sent_tiles;

    function new();
      cache = new();
      ownership_errors = new();
      stale_drops = new();
      resend_count = new();
      snoop_hits = new();
      restarting = 1'b0;
      stale_clear = 1'b1;
      delivered_tiles = 0;
      sent_tiles = 0;
    endfunction

    function void fail(string text);
      failures.push_back(text);
    endfunction

    function void clear_counters();
      ownership_errors.clear();
      stale_drops.clear();
      resend_count.clear();
      snoop_hits.clear();
    endfunction

    // outgoing command taken on fab_in at the edge at now_ns; resend_offered when fab_out offers a RESEND
    // for its tile from this edge on
    function void outgoing_command(rxe_tile tile, realtime now_ns, bit resend_offered = 1'b0);
      bit offered;
      tile.accepted_ns = now_ns;
      tile.optional = restarting;
      // A newer copy answers every older local write, so older copies lose their stale mark, and every RESEND
      // for the tile that fab_out has not offered yet is dropped. The offered one stays.
      if (stale_clear) begin
        foreach (outgoing_live[i]) if (outgoing_live[i].fields.tile == tile.fields.tile) outgoing_live[i].stale = 0;
        offered = resend_offered;
        foreach (resends[i]) if (resends[i].fields.tile == tile.fields.tile && !resends[i].dropped) begin
          if (offered) offered = 1'b0;
          else begin
            if (!resends[i].optional && resends[i].stale == 2 && resend_count.low > 0) resend_count.low--;
            resends[i].optional = 1'b1;
            resends[i].dropped = 1'b1;
          end
        end
      end
      outgoing_unsent.push_back(tile);
      outgoing_live.push_back(tile);
      // an arriving copy between its header beat and its first fab_out transfer: either may go first
      foreach (arriving_live[i]) begin
        if (arriving_live[i].fields.tile == tile.fields.tile && arriving_live[i].deliver &&
            arriving_live[i].started_ns == 0.0 && !arriving_live[i].optional) begin
          arriving_live[i].optional = 1'b1;
          ownership_errors.high++;
          cache.make_uncertain(tile.fields.tile);
        end
      end
    endfunction

    // snoop registered at the edge at now_ns, after any command taken at the same edge
    function void snoop(logic [31:0] address, realtime now_ns);
      bit certain_hit;
      bit possible_hit;
      bit newest_here;
      certain_hit = 1'b0;
      possible_hit = 1'b0;
      // a copy taken at this very edge may clear the older copies' marks in the same cycle, so theirs are
      // then optional
      newest_here = 1'b0;
      foreach (outgoing_live[i])
        if (outgoing_live[i].fields.tile == address && outgoing_live[i].accepted_ns == now_ns) newest_here = 1'b1;
      foreach (outgoing_live[i]) begin
        if (outgoing_live[i].fields.tile == address && outgoing_live[i].accepted_ns <= now_ns) begin
          if (stale_clear && newest_here && outgoing_live[i].accepted_ns < now_ns) begin
            if (outgoing_live[i].stale == 0) outgoing_live[i].stale = 1;
          end else outgoing_live[i].stale = 2;
          outgoing_live[i].snooped_ns = now_ns;
          certain_hit = 1'b1;
        end
      end
      foreach (outgoing_retired[i]) begin
        if (outgoing_retired[i].fields.tile == address &&
            now_ns < outgoing_retired[i].retired_ns + RETIRE_WINDOW_NS) begin
          if (outgoing_retired[i].stale == 0) begin
            outgoing_retired[i].stale = 1;
            insert_resend(outgoing_retired[i]);
            resend_count.add(1'b0);
          end
          possible_hit = 1'b1;
        end
      end
      foreach (arriving_live[i]) begin
        if (arriving_live[i].fields.tile == address) begin
          if (!arriving_live[i].deliver) possible_hit = 1'b1;
          else if (arriving_live[i].done) begin
            if (now_ns < arriving_live[i].done_ns + WRITE_WINDOW_NS) begin
              cache.make_uncertain(address);
              possible_hit = 1'b1;
            end
          end else if (arriving_live[i].started_ns != 0.0) begin
            arriving_live[i].snooped = 2;
            certain_hit = 1'b1;
          end else if (now_ns >= arriving_live[i].header_ns) begin
            if (arriving_live[i].snooped == 0) arriving_live[i].snooped = 1;
            possible_hit = 1'b1;
          end
        end
      end
      while (outgoing_retired.size() > 0) begin
        if (outgoing_retired[0].retired_ns + RETIRE_WINDOW_NS >= now_ns) break;
        void'(outgoing_retired.pop_front());
      end
      if (certain_hit && !restarting) snoop_hits.add(1'b1);
      else if (certain_hit || possible_hit) snoop_hits.add(1'b0);
    endfunction

    // TILE header launched on d2d_tx; returns the tile it stands for, or null
    function rxe_tile outgoing_header(logic [63:0] header, realtime now_ns);
      rxe_tile tile;
      logic [7:0] cached;
      bit hit;
      bit fresh;
      bit lenient;
      logic [7:0] version;
      tile_fields_t fields;
      fields = header[TILE_FIELD_BITS-1:0];
      fresh = header[H_FRESH];
      version = header[H_VERSION_LSB +: 8];
      tile = null;
      while (outgoing_unsent.size() > 0) begin
        tile = outgoing_unsent.pop_front();
        if (tile.fields == fields) break;
        if (!tile.optional) begin
          fail($sformatf("d2d_tx header %s, expected %s", fields_text(fields), fields_text(tile.fields)));
          return null;
        end
        tile = null;
      end
      if (tile == null) begin
        fail($sformatf("d2d_tx header %s with no outgoing command pending", fields_text(fields)));
        return null;
      end
      hit = cache.lookup(fields.tile, cached);
      lenient = cache.may_miss(fields.tile) || tile.optional;
      if (hit && !fresh && version == cached + 8'd1) ;
      else if (fresh && version == 8'd0 && (!hit || lenient)) ;
      else if (tile.optional) ;
      else if (hit)
        fail($sformatf("d2d_tx %s version %0d fresh %0d, expected version %0d%s", fields_text(fields),
                       version, fresh, cached + 8'd1, lenient ? " or fresh 0" : ""));
      else
        fail($sformatf("d2d_tx %s version %0d fresh %0d, expected fresh version 0", fields_text(fields),
                       version, fresh));
      tile.version = version;
      tile.fresh = fresh;
      tile.header_ns = now_ns;
      cache.write(fields, version);
      sent_tiles++;
      return tile;
    endfunction

    // all sectors of an outgoing tile launched on d2d_tx
    function void outgoing_complete(rxe_tile expected, rxe_tile sent);
      for (int k = 0; k < expected.sectors(); k++)
        if (sent.data[k] !== expected.data[k])
          fail($sformatf("d2d_tx %s sector %0d payload differs", fields_text(expected.fields), k));
    endfunction

    // RESENDs leave in acknowledgement order
    function void insert_resend(rxe_tile tile);
      int position;
      position = resends.size();
      for (int i = resends.size() - 1; i >= 0; i--)
        if (resends[i].retired_ns > tile.retired_ns ||
            (resends[i].retired_ns == tile.retired_ns && resends[i].accepted_ns > tile.accepted_ns))
          position = i;
      resends.insert(position, tile);
    endfunction

    // acknowledgements of our outgoing tiles, in a beat driven on d2d_rx at now_ns
    function void acknowledged(int count, realtime now_ns);
      rxe_tile tile;
      for (int i = 0; i < count; i++) begin
        if (outgoing_live.size() == 0) begin
          fail("the partner acknowledged more tiles than the engine sent");
          return;
        end
        tile = outgoing_live.pop_front();
        tile.retired = 1'b1;
        tile.retired_ns = now_ns;
        if (tile.stale != 0) begin
          resends.push_back(tile);
          resend_count.add(tile.stale == 2 && !tile.optional);
        end
        outgoing_retired.push_back(tile);
      end
    endfunction

    // TILE header driven on d2d_rx at now_ns, after the returns of the same beat
    function void arriving_header(rxe_tile tile, realtime now_ns);
      logic [7:0] reference_version;
      bit reference_valid;
      bit reference_doubtful;
      bit owned;
      bit newer;
      tile.header_ns = now_ns;
      tile.started_ns = 0.0;
      tile.optional = restarting;
      tile.done = 1'b0;
      tile.snooped = 0;
      owned = 1'b0;
      foreach (outgoing_live[i]) if (outgoing_live[i].fields.tile == tile.fields.tile) owned = 1'b1;
      reference_valid = cache.lookup(tile.fields.tile, reference_version);
      reference_doubtful = cache.may_miss(tile.fields.tile);
      // the youngest copy still in the arriving table stands for what the cache will hold once it retires
      for (int i = arriving_live.size() - 1; i >= 0; i--) begin
        if (arriving_live[i].fields.tile == tile.fields.tile) begin
          if (!arriving_live[i].deliver) begin
            reference_valid = arriving_live[i].reference_valid;
            reference_version = arriving_live[i].reference_version;
            reference_doubtful = arriving_live[i].reference_doubtful;
          end else begin
            reference_valid = arriving_live[i].snooped != 2;
            reference_version = arriving_live[i].version;
            reference_doubtful = arriving_live[i].optional || arriving_live[i].snooped == 1;
          end
          break;
        end
      end
      tile.reference_valid = reference_valid;
      tile.reference_version = reference_version;
      tile.reference_doubtful = reference_doubtful;
      newer = tile.fresh || !reference_valid || version_newer(tile.version, reference_version);
      if (owned) begin
        tile.deliver = 1'b0;
        ownership_errors.add(!tile.optional);
      end else if (!newer) begin
        tile.deliver = 1'b0;
        if (reference_doubtful) begin
          tile.deliver = 1'b1;
          tile.optional = 1'b1;
          stale_drops.add(1'b0);
        end else stale_drops.add(!tile.optional);
      end else begin
        tile.deliver = 1'b1;
      end
      arriving_live.push_back(tile);
      if (tile.deliver) deliveries.push_back(tile);
      retire_finished();
    endfunction

    // arriving entries retire in arrival order, and a delivered tile writes its metadata as it retires
    function void retire_finished();
      rxe_tile tile;
      while (arriving_live.size() > 0) begin
        if (!arriving_live[0].done && arriving_live[0].deliver) break;
        tile = arriving_live.pop_front();
        if (!tile.deliver || !tile.done) continue;
        if (tile.snooped == 2) cache.invalidate(tile.fields.tile);
        else begin
          cache.write(tile.fields, tile.version);
          if (tile.snooped == 1) cache.make_uncertain(tile.fields.tile);
        end
      end
    endfunction

    // TILE command taken from fab_out at now_ns
    function rxe_tile delivery_command(tile_fields_t fields, realtime now_ns);
      rxe_tile tile;
      while (deliveries.size() > 0) begin
        tile = deliveries.pop_front();
        if (tile.fields == fields) begin
          tile.started_ns = now_ns;
          return tile;
        end
        if (!tile.optional) begin
          fail($sformatf("fab_out tile %s, expected %s", fields_text(fields), fields_text(tile.fields)));
          return null;
        end
        tile.deliver = 1'b0;
        tile.done = 1'b1;
        tile.done_ns = now_ns;
      end
      fail($sformatf("fab_out tile %s with no delivery expected", fields_text(fields)));
      return null;
    endfunction

    // last sector (or the command of a clear tile) taken from fab_out at now_ns
    function void delivery_complete(rxe_tile expected, rxe_tile taken, realtime now_ns);
      for (int k = 0; k < expected.sectors(); k++)
        if (taken.data[k] !== expected.data[k])
          fail($sformatf("fab_out %s sector %0d differs from the partner's", fields_text(expected.fields), k));
      expected.done = 1'b1;
      expected.done_ns = now_ns;
      delivered_tiles++;
      retire_finished();
    endfunction

    // RESENDs come in acknowledgement order. A RESEND matches the first required entry if that is for its
    // tile, or else an optional entry for its tile ahead of it; entries passed over sent nothing. A RESEND
    // that a later command dropped never matches.
    function void resend_command(logic [31:0] address);
      int found;
      int required;
      bit dropped;
      int copies;
      bit optional_copy;
      rxe_tile tile;
      found = -1;
      required = -1;
      dropped = 1'b0;
      foreach (resends[i]) begin
        if (required < 0) begin
          if (!resends[i].optional && resends[i].stale == 2) required = i;
          if (resends[i].fields.tile == address && resends[i].dropped) dropped = 1'b1;
          else if (resends[i].fields.tile == address) begin
            found = i;
            if (required == i) break;
          end
        end
      end
      // One RESEND may have stood for two copies of its tile, an optional one and the next, and the engine
      // may send the second copy's own RESEND right after it.
      if (spare_valid) begin
        spare_valid = 1'b0;
        if (found < 0 && address == spare_tile) return;
      end
      if (found < 0 && dropped) begin
        fail($sformatf("fab_out RESEND %08h offered after a command for its tile had dropped it", address));
        return;
      end
      if (found < 0) begin
        fail($sformatf("fab_out RESEND %08h with none expected%s", address,
                       required >= 0 ? $sformatf(", the next is for %08h", resends[required].fields.tile) : ""));
        return;
      end
      copies = 0;
      optional_copy = 1'b0;
      for (int i = 0; i <= found; i++) if (resends[i].fields.tile == address) begin
        copies++;
        if (resends[i].optional || resends[i].stale != 2) optional_copy = 1'b1;
      end
      spare_valid = copies > 1 && optional_copy;
      spare_tile = address;
      for (int i = 0; i <= found; i++) void'(resends.pop_front());
    endfunction

    // a restart has begun: everything in flight may be lost
    function void restart_begin();
      restarting = 1'b1;
      foreach (outgoing_unsent[i]) outgoing_unsent[i].optional = 1'b1;
      foreach (outgoing_live[i]) outgoing_live[i].optional = 1'b1;
      foreach (arriving_live[i]) arriving_live[i].optional = 1'b1;
      foreach (deliveries[i]) deliveries[i].optional = 1'b1;
      foreach (resends[i]) resends[i].optional = 1'b1;
    endfunction

    // both sessions are up again and the west edge takes tiles: nothing from before may appear
    function void restart_end();
      restarting = 1'b0;
      outgoing_unsent.delete();
      outgoing_live.delete();
      outgoing_retired.delete();
      arriving_live.delete();
      deliveries.delete();
      resends.delete();
      spare_valid = 1'b0;
      cache.clear();
    endfunction

    function int required_pending();
      int count;
      count = 0;
      foreach (outgoing_unsent[i]) if (!outgoing_unsent[i].optional) count++;
      foreach (deliveries[i]) if (!deliveries[i].optional) count++;
      foreach (resends[i]) if (!resends[i].optional && resends[i].stale == 2) count++;
      return count;
    endfunction

    function string pending_text();
      string text;
      text = "";
      foreach (outgoing_unsent[i])
        if (!outgoing_unsent[i].optional) text = {text, " unsent ", fields_text(outgoing_unsent[i].fields)};
      foreach (deliveries[i])
        if (!deliveries[i].optional) text = {text, " undelivered ", fields_text(deliveries[i].fields)};
      foreach (resends[i])
        if (!resends[i].optional && resends[i].stale == 2)
          text = {text, $sformatf(" no RESEND %08h", resends[i].fields.tile)};
      return text;
    endfunction
  endclass

  // Status registers of release 1.1. Each follows its own domain's reset, and the model holds what a read may
  // return as a range: exact where the bench has stopped the events, wider where the ports cannot show the cycle.
  typedef enum int {STATUS_CORE, STATUS_LINK} status_domain_t;
  typedef enum int {STATUS_RW, STATUS_RO, STATUS_RC} status_access_t;

  class rxe_status_register;
    logic [7:0] address;
    string name;
    status_domain_t domain;
    status_access_t access;
    logic [15:0] reset_value;
    int low;
    int high;
    // a window: the domain cycles between which it restarted last
    bit window;
    longint start_early;
    longint start_late;

    function new(logic [7:0] register_address, string register_name, status_domain_t register_domain,
                 status_access_t register_access, bit is_window);
      address = register_address;
      name = register_name;
      domain = register_domain;
      access = register_access;
      reset_value = 16'd0;
      window = is_window;
      low = 0;
      high = 0;
      start_early = 0;
      start_late = 0;
    endfunction
  endclass

  class rxe_status_model;
    localparam int SATURATED = 16'hffff;
    // A window reads 0 in the cycle its domain leaves reset or its write lands, and steps once a cycle after.
    // The domain leaves reset on the second edge after its port rises.
    localparam int RELEASE_EDGES = 2;

    rxe_status_register registers[logic [7:0]];
    rxe_status_register out_live_peak;
    rxe_status_register arr_live_peak;
    rxe_status_register tile_credit_waits;
    rxe_status_register core_window;
    rxe_status_register sector_credit_waits;
    rxe_status_register link_window;

    function new();
      out_live_peak = add(REG_OUT_LIVE_PEAK, "OUT_LIVE_PEAK", STATUS_CORE, STATUS_RW, 1'b0);
      arr_live_peak = add(REG_ARR_LIVE_PEAK, "ARR_LIVE_PEAK", STATUS_CORE, STATUS_RW, 1'b0);
      tile_credit_waits = add(REG_TILE_CREDIT_WAITS, "TILE_CREDIT_WAITS", STATUS_CORE, STATUS_RO, 1'b0);
      core_window = add(REG_CORE_WINDOW, "CORE_WINDOW", STATUS_CORE, STATUS_RC, 1'b1);
      sector_credit_waits = add(REG_SECTOR_CREDIT_WAITS, "SECTOR_CREDIT_WAITS", STATUS_LINK, STATUS_RO, 1'b0);
      link_window = add(REG_LINK_WINDOW, "LINK_WINDOW", STATUS_LINK, STATUS_RC, 1'b1);
    endfunction

    function rxe_status_register add(logic [7:0] address, string name, status_domain_t domain,
                                     status_access_t access, bit window);
      rxe_status_register register;
      register = new(address, name, domain, access, window);
      registers[address] = register;
      return register;
    endfunction

    function bit holds(logic [7:0] address);
      return registers.exists(address);
    endfunction

    function string name(logic [7:0] address);
      return registers[address].name;
    endfunction

    // the domain's port rose after the edge counted as release_cycle
    function void domain_reset(status_domain_t domain, longint release_cycle);
      foreach (registers[address]) begin
        if (registers[address].domain != domain) continue;
        registers[address].low = int'(registers[address].reset_value);
        registers[address].high = int'(registers[address].reset_value);
        registers[address].start_early = release_cycle + RELEASE_EDGES;
        registers[address].start_late = release_cycle + RELEASE_EDGES;
      end
    endfunction

    // A ring write between the domain cycles first_cycle and last_cycle. A peak loads the live count, which
    // the bench knows only where it is stable (live_low = live_high); the data is ignored. A window write
    // restarts the window and clears its wait count. RO registers ignore writes.
    function void written(logic [7:0] address, longint first_cycle, longint last_cycle, int live_low = 0,
                          int live_high = 0);
      rxe_status_register register;
      register = registers[address];
      case (register.access)
        STATUS_RW: begin
          register.low = live_low;
          register.high = live_high;
        end
        STATUS_RC: begin
          register.start_early = first_cycle;
          register.start_late = last_cycle;
          if (register == core_window) begin
            tile_credit_waits.low = 0;
            tile_credit_waits.high = 0;
          end else begin
            sector_credit_waits.low = 0;
            sector_credit_waits.high = 0;
          end
        end
        default: ;
      endcase
    endfunction

    // A peak after traffic whose live counts the bench does not know: it may have risen up to the limit
    function void peaks_open(int out_limit, int arr_limit);
      if (out_live_peak.high < out_limit) out_live_peak.high = out_limit;
      if (arr_live_peak.high < arr_limit) arr_live_peak.high = arr_limit;
    endfunction

    // live counts the bench knows, with the traffic stopped
    function void live_known(int out_live, int arr_live);
      if (out_live_peak.low < out_live) out_live_peak.low = out_live;
      if (out_live_peak.high < out_live) out_live_peak.high = out_live;
      if (arr_live_peak.low < arr_live) arr_live_peak.low = arr_live;
      if (arr_live_peak.high < arr_live) arr_live_peak.high = arr_live;
    endfunction

    // wait cycles the bench has derived for a stretch of traffic, as a range
    function void waits_add(status_domain_t domain, int low, int high);
      rxe_status_register register;
      register = domain == STATUS_CORE ? tile_credit_waits : sector_credit_waits;
      register.low = register.low + low;
      register.high = register.high + high;
      if (register.low > SATURATED) register.low = SATURATED;
      if (register.high > SATURATED) register.high = SATURATED;
    endfunction

    function void waits_set(status_domain_t domain, int low, int high);
      rxe_status_register register;
      register = domain == STATUS_CORE ? tile_credit_waits : sector_credit_waits;
      register.low = low;
      register.high = high;
    endfunction

    // what a read sampled between the domain cycles first_cycle and last_cycle may return
    function void expected(logic [7:0] address, longint first_cycle, longint last_cycle, output int low,
                           output int high);
      rxe_status_register register;
      longint elapsed_low;
      longint elapsed_high;
      register = registers[address];
      if (!register.window) begin
        low = register.low;
        high = register.high;
        return;
      end
      elapsed_low = first_cycle - register.start_late - 1;
      elapsed_high = last_cycle - register.start_early + 1;
      if (elapsed_low < 0) elapsed_low = 0;
      low = elapsed_low > SATURATED ? SATURATED : int'(elapsed_low);
      high = elapsed_high > SATURATED ? SATURATED : int'(elapsed_high);
    endfunction

  endclass

endpackage
