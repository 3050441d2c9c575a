-- Poolet-RXE core coherence pipeline, one rule firing per core clock edge

const
  TILES: 2;
  VERSIONS: 8;
  NEWER_SPAN: 3;
  COUNTS: 8;
  ENTRIES: 2;
  QUEUE: 4;
  STAGES: 3;
  BUFFER: 3;
  ALMOST_FULL: 2;
  HEADER_QUEUE: 2;
  COMMAND_BUDGET: 2;
  SNOOP_BUDGET: 1;
  HEADER_BUDGET: 2;
  ACKS_PER_EDGE: 2;
  DRAIN_EDGES: 32;
  LOSS_LIMIT: 3;

  -- fixes, each switched off by make to show its counterexample
  FIX_BYPASS: true;
  FIX_REPLAY: true;
  FIX_QUEUE_SNOOP: true;
  FIX_YOUNGEST: true;
  FIX_STAMP_HOLD: true;
  FIX_ACKED_MASK: true;
  FIX_SERIAL_RETIRE: true;

type
  tile_t: 0..TILES-1;
  tile_input_t: 0..TILES;
  version_t: 0..VERSIONS-1;
  count_t: 0..COUNTS-1;
  slot_t: 0..ENTRIES-1;
  slot_count_t: 0..ENTRIES;
  position_t: 0..QUEUE-1;
  buffer_slot_t: 0..BUFFER-1;
  -- arriving header for tile 0: none, or fresh, same, +1, +2 against the cached version
  offer_t: 0..4;
  -- acknowledgements returned in one beat
  ack_t: 0..ACKS_PER_EDGE;

  meta_t: record
    valid: boolean;
    version: version_t;
  end;

  command_t: record
    tile: tile_t;
    stale: boolean;
    wait: boolean;
    wait_count: count_t;
    kept: boolean;
    kept_version: version_t;
    kept_fresh: boolean;
    snooped: boolean;
  end;

  stage_t: record
    valid: boolean;
    tile: tile_t;
    read: meta_t;
    hit: boolean;
    count: count_t;
    version: version_t;
    fresh: boolean;
  end;

  outgoing_t: record
    valid: boolean;
    tile: tile_t;
    stale: boolean;
    snooped: boolean;
  end;

  header_t: record
    tile: tile_t;
    version: version_t;
    fresh: boolean;
  end;

  queued_header_t: record
    header: header_t;
    stamp: count_t;
    -- checking only: a copy of its tile retired by an acknowledgement of a later beat
    overtaken: boolean;
  end;

  arriving_t: record
    valid: boolean;
    tile: tile_t;
    version: version_t;
    youngest: boolean;
    stale: boolean;
    drain: boolean;
    decided: boolean;
    reference: meta_t;
    -- checking only: what an atomic check at the pop edge sees
    snooped: boolean;
    owned: boolean;
    has_predecessor: boolean;
    predecessor: slot_t;
  end;

  x1_t: record
    valid: boolean;
    slot: slot_t;
    header: header_t;
    read: meta_t;
    -- outgoing slots that the stamp acknowledges, left out of the owner search
    acked: array[slot_t] of boolean;
  end;

  x2_t: record
    valid: boolean;
    slot: slot_t;
    header: header_t;
    read: meta_t;
    owner_hit: boolean;
    selected: boolean;
    select: slot_t;
  end;

  retire_t: record
    valid: boolean;
    slot: slot_t;
    tile: tile_t;
    version: version_t;
    stale: boolean;
    drain: boolean;
    snooped: boolean;
  end;

  buffered_t: record
    valid: boolean;
    row: tile_t;
    entry: meta_t;
  end;

  snoop_t: record
    valid: boolean;
    tile: tile_t;
  end;

  state_t: record
    -- fabric input registers
    command_in: snoop_t;
    snoop_in: snoop_t;

    -- outgoing lookup
    queue: array[position_t] of command_t;
    queue_count: 0..QUEUE;
    issued: 0..STAGES;
    l1: stage_t;
    l2: stage_t;
    l3: stage_t;

    -- tracker tables, circular
    outgoing: array[slot_t] of outgoing_t;
    outgoing_head: slot_t;
    outgoing_count: slot_count_t;
    arriving: array[slot_t] of arriving_t;
    arriving_head: slot_t;
    arriving_count: slot_count_t;

    -- arriving check
    header_queue: array[0..HEADER_QUEUE-1] of queued_header_t;
    header_count: 0..HEADER_QUEUE;
    x1: x1_t;
    x2: x2_t;

    -- snoop
    snoop_key: snoop_t;
    outgoing_match: array[slot_t] of boolean;
    arriving_match: array[slot_t] of boolean;

    -- retirement
    acks_received: count_t;
    acks_seen: count_t;
    retired: count_t;
    arrivals_retired: count_t;
    done_pending: slot_count_t;
    done_owed: slot_count_t;
    t1: retire_t;
    r1: retire_t;

    -- metadata cache: one bank, row = tile
    bank: array[tile_t] of meta_t;
    last_write: buffered_t;
    buffer: array[buffer_slot_t] of buffered_t;
    out_losses: 0..LOSS_LIMIT;

    -- checking only: the cache as an atomic store
    atomic: array[tile_t] of meta_t;
  end;

var
  s: state_t;
  commands_left: 0..COMMAND_BUDGET;
  snoops_left: 0..SNOOP_BUDGET;
  headers_left: 0..HEADER_BUDGET;
  quiet_edges: 0..DRAIN_EDGES;

function next_version(entry: meta_t; var fresh: boolean): version_t;
begin
  if entry.valid then
    fresh := false;
    return (entry.version + 1) % VERSIONS;
  end;
  fresh := true;
  return 0;
end;

function newer(new_version: version_t; old_version: version_t): boolean;
var distance: 0..VERSIONS-1;
begin
  distance := (new_version + VERSIONS - old_version) % VERSIONS;
  return distance >= 1 & distance <= NEWER_SPAN;
end;

function caught_up(retired: count_t; stamp: count_t): boolean;
begin
  return (retired + COUNTS - stamp) % COUNTS < COUNTS / 2;
end;

-- count ahead of retired, serially
function ahead(count: count_t; retired: count_t): boolean;
var distance: count_t;
begin
  distance := (count + COUNTS - retired) % COUNTS;
  return distance >= 1 & distance < COUNTS / 2;
end;

function buffer_count(b: state_t): 0..BUFFER;
var n: 0..BUFFER;
begin
  n := 0;
  for i: buffer_slot_t do
    if b.buffer[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- bypass order: L3 write-back committing at the coming edge, write buffer, last write, SRAM read
function merged(b: state_t; row: tile_t; read: meta_t; commit: boolean; outgoing: boolean): meta_t;
var result: meta_t;
begin
  if outgoing & !FIX_BYPASS then
    return read;
  end;
  if commit & b.l3.tile = row then
    result.valid := true;
    result.version := b.l3.version;
    return result;
  end;
  for i: buffer_slot_t do
    if b.buffer[i].valid & b.buffer[i].row = row then
      return b.buffer[i].entry;
    end;
  end;
  if b.last_write.valid & b.last_write.row = row then
    return b.last_write.entry;
  end;
  return read;
end;

procedure buffer_write(var n: state_t; draining: boolean; drained: buffer_slot_t; row: tile_t; entry: meta_t);
var placed: boolean;
begin
  placed := false;
  for i: buffer_slot_t do
    if !placed & n.buffer[i].valid & n.buffer[i].row = row & !(draining & i = drained) then
      n.buffer[i].entry := entry;
      placed := true;
    end;
  end;
  for i: buffer_slot_t do
    if !placed & !n.buffer[i].valid then
      n.buffer[i].valid := true;
      n.buffer[i].row := row;
      n.buffer[i].entry := entry;
      placed := true;
    end;
  end;
  assert placed "write buffer overflow";
end;

function queue_has(b: state_t; t: tile_t): boolean;
begin
  return exists i: position_t do i < b.queue_count & b.queue[i].tile = t endexists;
end;

-- checking only: a live copy of the tile beyond the stamp, counted from the head
function unacked_has(b: state_t; t: tile_t; stamp: count_t): boolean;
begin
  return exists i: slot_t do b.outgoing[i].valid & b.outgoing[i].tile = t
    & caught_up((b.retired + (i + ENTRIES - b.outgoing_head) % ENTRIES) % COUNTS, stamp) endexists;
end;

-- live outgoing entries not yet acknowledged
function acks_owed(): 0..ENTRIES;
begin
  return s.outgoing_count - (s.acks_received + COUNTS - s.retired) % COUNTS;
end;

function idle(): boolean;
begin
  return !s.command_in.valid & !s.snoop_in.valid & s.queue_count = 0
    & s.outgoing_count = 0 & s.arriving_count = 0 & s.header_count = 0
    & !s.x1.valid & !s.x2.valid & !s.t1.valid & !s.r1.valid & !s.snoop_key.valid
    & buffer_count(s) = 0;
end;

procedure clock(push: tile_input_t; snoop: tile_input_t; offer: offer_t; done: boolean; ack: ack_t; cross: boolean);
var n: state_t;
var out_ready: boolean;
var arr_ready: boolean;
var out_grant: boolean;
var arr_grant: boolean;
var draining: boolean;
var drained: buffer_slot_t;
var commit: boolean;
var flush: boolean;
var fresh: boolean;
var entry: meta_t;
var reference: meta_t;
var slot: slot_t;
var accept: boolean;
var live: 0..ENTRIES+STAGES;
var position: 0..QUEUE;
var youngest_slot: slot_t;
var found: boolean;
var h: header_t;
var ok: boolean;
var hit0: boolean;
var retiring: boolean;
var retiring_tile: tile_t;
var acked: 0..COUNTS-1;
var retire_ready: boolean;
var crossed: 0..COUNTS-1;
begin
  n := s;

  -- fabric inputs
  n.command_in.valid := push < TILES;
  undefine n.command_in.tile;
  if push < TILES then
    n.command_in.tile := push;
  end;
  n.snoop_in.valid := snoop < TILES;
  undefine n.snoop_in.tile;
  if snoop < TILES then
    n.snoop_in.tile := snoop;
  end;

  -- arriving headers and acknowledgements from the link side
  n.acks_received := (s.acks_received + ack) % COUNTS;
  -- crossed count, one step an edge at most, and it can stall
  if cross then
    n.acks_seen := (s.acks_seen + 1) % COUNTS;
  end;
  if done then
    n.done_pending := s.done_pending + 1;
    n.done_owed := s.done_owed - 1;
  end;

  -- bank arbitration
  live := s.outgoing_count + s.issued;
  -- crossed acknowledgements free their entries before a command issued now commits
  crossed := 0;
  if ahead(s.acks_seen, s.retired) then
    crossed := (s.acks_seen + COUNTS - s.retired) % COUNTS;
  end;
  out_ready := s.issued < s.queue_count & !s.queue[0].wait & live < ENTRIES + crossed
    & buffer_count(s) < ALMOST_FULL
    & !(s.l3.valid & (s.l3.hit | s.outgoing_count = ENTRIES));
  arr_ready := s.header_count > 0 & s.arriving_count < ENTRIES & buffer_count(s) < ALMOST_FULL;
  -- arriving wins a conflict unless the outgoing lookup lost the last LOSS_LIMIT
  out_grant := out_ready & (!arr_ready | s.out_losses = LOSS_LIMIT);
  arr_grant := arr_ready & !out_grant;
  if out_grant then
    n.out_losses := 0;
  elsif out_ready & arr_grant & s.out_losses < LOSS_LIMIT then
    n.out_losses := s.out_losses + 1;
  end;
  draining := false;
  drained := 0;
  if !out_grant & !arr_grant then
    for i: buffer_slot_t do
      if !draining & s.buffer[i].valid then
        draining := true;
        drained := i;
      end;
    end;
  end;
  if buffer_count(s) >= ALMOST_FULL then
    assert !out_grant & !arr_grant "lookup granted over a full write buffer";
  end;
  if draining then
    n.bank[s.buffer[drained].row] := s.buffer[drained].entry;
    n.last_write := s.buffer[drained];
    n.buffer[drained].valid := false;
    undefine n.buffer[drained].row;
    undefine n.buffer[drained].entry;
  end;

  -- outgoing retirement, T2 then T1
  undefine n.t1;
  n.t1.valid := false;
  retiring := false;
  retiring_tile := 0;
  if s.t1.valid then
    ok := s.t1.stale | s.outgoing_match[s.t1.slot];
    assert ok | !s.t1.snooped "snoop lost: no RESEND for a tile written after its command";
    assert !ok | s.t1.snooped "RESEND without a snoop on the tile";
  end;
  -- The stamp term can take retirement past the crossed count, so that count is compared
  -- serially. A plain != compare would then retire entries not yet acknowledged.
  if FIX_SERIAL_RETIRE then
    retire_ready := ahead(s.acks_seen, s.retired);
  else
    retire_ready := s.acks_seen != s.retired;
  end;
  if s.header_count > 0 & ahead(s.header_queue[0].stamp, s.retired) then
    retire_ready := true;
  end;
  -- an acknowledgement of a later beat waits until the header at its stamp has been taken
  if retire_ready & s.outgoing_count > 0
     & (!FIX_STAMP_HOLD | s.header_count = 0 | !caught_up(s.retired, s.header_queue[0].stamp)) then
    assert ahead(s.acks_received, s.retired) "outgoing entry retired before its acknowledgement";
    slot := s.outgoing_head;
    retiring := true;
    retiring_tile := s.outgoing[slot].tile;
    n.t1.valid := true;
    n.t1.slot := slot;
    n.t1.tile := s.outgoing[slot].tile;
    n.t1.stale := s.outgoing[slot].stale | s.outgoing_match[slot];
    n.t1.snooped := s.outgoing[slot].snooped;
    undefine n.outgoing[slot];
    n.outgoing[slot].valid := false;
    n.outgoing_head := (slot + 1) % ENTRIES;
    n.outgoing_count := n.outgoing_count - 1;
    n.retired := (s.retired + 1) % COUNTS;
  end;

  -- arriving retirement, R2 then R1
  undefine n.r1;
  n.r1.valid := false;
  if s.r1.valid then
    ok := s.r1.stale | s.arriving_match[s.r1.slot];
    assert ok | !s.r1.snooped "snoop lost: metadata written for a tile written during its arrival";
    assert !ok | s.r1.snooped "arriving metadata cancelled without a snoop";
    if ok then
      entry.valid := false;
      undefine entry.version;
      buffer_write(n, draining, drained, s.r1.tile, entry);
      n.atomic[s.r1.tile] := entry;
    elsif !s.r1.drain then
      entry.valid := true;
      entry.version := s.r1.version;
      buffer_write(n, draining, drained, s.r1.tile, entry);
      n.atomic[s.r1.tile] := entry;
    end;
    n.arrivals_retired := (s.arrivals_retired + 1) % COUNTS;
  end;
  if s.done_pending > 0 & s.arriving_count > 0 & buffer_count(s) < ALMOST_FULL then
    slot := s.arriving_head;
    assert s.arriving[slot].decided "deliver_done before the decision";
    n.r1.valid := true;
    n.r1.slot := slot;
    n.r1.tile := s.arriving[slot].tile;
    n.r1.version := s.arriving[slot].version;
    n.r1.stale := s.arriving[slot].stale | s.arriving_match[slot];
    n.r1.drain := s.arriving[slot].drain;
    n.r1.snooped := s.arriving[slot].snooped;
    n.arriving[slot].valid := false;
    n.arriving_head := (slot + 1) % ENTRIES;
    n.arriving_count := n.arriving_count - 1;
    n.done_pending := n.done_pending - 1;
  end;

  -- snoop: S3 marks the tables, S2 the queue and the match bits, S1 loads the key
  for i: slot_t do
    if s.outgoing_match[i] & n.outgoing[i].valid then
      n.outgoing[i].stale := true;
    end;
    if s.arriving_match[i] & n.arriving[i].valid then
      n.arriving[i].stale := true;
    end;
    n.outgoing_match[i] := s.snoop_key.valid & s.outgoing[i].valid & s.outgoing[i].tile = s.snoop_key.tile;
    n.arriving_match[i] := s.snoop_key.valid & s.arriving[i].valid & s.arriving[i].tile = s.snoop_key.tile;
  end;
  n.snoop_key := s.snoop_in;

  -- outgoing commit or flush at edge 5
  commit := s.l3.valid & !s.l3.hit & s.outgoing_count < ENTRIES;
  flush := s.l3.valid & !commit;
  if commit then
    -- checking: the header carries the version of an atomic cache
    entry := s.atomic[s.l3.tile];
    ok := s.l3.fresh = !entry.valid;
    if ok & entry.valid then
      ok := s.l3.version = (entry.version + 1) % VERSIONS;
    end;
    assert ok "version repeated: header does not follow the cached version";

    slot := (n.outgoing_head + n.outgoing_count) % ENTRIES;
    hit0 := s.snoop_key.valid & s.snoop_key.tile = s.queue[0].tile;
    n.outgoing[slot].valid := true;
    n.outgoing[slot].tile := s.l3.tile;
    n.outgoing[slot].stale := s.queue[0].stale | hit0;
    n.outgoing[slot].snooped := s.queue[0].snooped;
    n.outgoing_match[slot] := false;
    n.outgoing_count := n.outgoing_count + 1;
    entry.valid := true;
    entry.version := s.l3.version;
    buffer_write(n, draining, drained, s.l3.tile, entry);
    n.atomic[s.l3.tile] := entry;
  end;

  -- queue: stale bits from the snoop compare, wait release, then shift on commit
  for i: position_t do
    if FIX_QUEUE_SNOOP & i < s.queue_count & s.snoop_key.valid & s.queue[i].tile = s.snoop_key.tile then
      n.queue[i].stale := true;
    end;
  end;
  if s.queue_count > 0 & s.queue[0].wait & s.arrivals_retired != s.queue[0].wait_count then
    n.queue[0].wait := false;
    undefine n.queue[0].wait_count;
  end;
  if flush & s.l3.hit then
    n.queue[0].wait := true;
    n.queue[0].wait_count := s.l3.count;
    -- old plan: the command resumes with the version it read before the wait
    if !FIX_REPLAY & !s.queue[0].kept then
      n.queue[0].kept := true;
      n.queue[0].kept_version := s.l3.version;
      n.queue[0].kept_fresh := s.l3.fresh;
    end;
  end;
  if commit then
    for i: position_t do
      if i + 1 < s.queue_count then
        n.queue[i] := n.queue[i + 1];
      end;
    end;
    undefine n.queue[s.queue_count - 1];
    n.queue_count := s.queue_count - 1;
  end;
  if s.command_in.valid then
    assert n.queue_count < QUEUE "command queue overflow";
    n.queue[n.queue_count].tile := s.command_in.tile;
    n.queue[n.queue_count].stale := false;
    n.queue[n.queue_count].wait := false;
    n.queue[n.queue_count].snooped := false;
    n.queue[n.queue_count].kept := false;
    undefine n.queue[n.queue_count].kept_version;
    undefine n.queue[n.queue_count].kept_fresh;
    undefine n.queue[n.queue_count].wait_count;
    n.queue_count := n.queue_count + 1;
  end;

  -- outgoing stages
  if flush then
    undefine n.l1;
    undefine n.l2;
    undefine n.l3;
    n.l1.valid := false;
    n.l2.valid := false;
    n.l3.valid := false;
    n.issued := 0;
  else
    -- L3: merge and version, cycle 3
    undefine n.l3;
    n.l3.valid := s.l2.valid;
    if s.l2.valid then
      n.l3.tile := s.l2.tile;
      n.l3.hit := s.l2.hit;
      n.l3.count := s.l2.count;
      entry := merged(s, s.l2.tile, s.l2.read, commit, true);
      n.l3.version := next_version(entry, fresh);
      n.l3.fresh := fresh;
      if !s.l3.valid & s.queue[0].kept then
        n.l3.version := s.queue[0].kept_version;
        n.l3.fresh := s.queue[0].kept_fresh;
      end;
    end;
    -- L2: search of the arriving table, cycle 2
    undefine n.l2;
    n.l2.valid := s.l1.valid;
    if s.l1.valid then
      n.l2.tile := s.l1.tile;
      n.l2.read := s.l1.read;
      n.l2.hit := exists i: slot_t do s.arriving[i].valid & s.arriving[i].tile = s.l1.tile endexists;
      n.l2.count := s.arrivals_retired;
    end;
    -- L1: issue
    undefine n.l1;
    n.l1.valid := false;
    if commit then
      n.issued := s.issued - 1;
    end;
    if out_grant then
      position := s.issued;
      n.l1.valid := true;
      n.l1.tile := s.queue[position].tile;
      n.l1.read := s.bank[s.queue[position].tile];
      n.issued := n.issued + 1;
    end;
  end;

  -- arriving decision at A3
  undefine n.x2;
  n.x2.valid := false;
  if s.x2.valid then
    slot := s.x2.slot;
    h := s.x2.header;
    if !FIX_YOUNGEST then
      reference := merged(s, h.tile, s.x2.read, commit, false);
    elsif s.x2.selected & !s.arriving[s.x2.select].stale then
      reference := s.arriving[s.x2.select].reference;
    elsif s.x2.selected then
      reference.valid := false;
      undefine reference.version;
    else
      reference := merged(s, h.tile, s.x2.read, commit, false);
    end;
    if s.x2.owner_hit then
      accept := false;
    elsif h.fresh | !reference.valid then
      accept := true;
    else
      accept := newer(h.version, reference.version);
    end;

    -- checking: the same decision made atomically at the pop edge
    assert s.x2.owner_hit = s.arriving[slot].owned "ownership check disagrees";
    if s.arriving[slot].has_predecessor then
      alias p: s.arriving[s.arriving[slot].predecessor] do
        assert s.x2.selected & s.x2.select = s.arriving[slot].predecessor
          "reference not taken from the youngest live entry";
        if !(p.stale | p.snooped) then
          assert reference = p.reference "reference differs from the youngest live entry";
        end;
      end;
    else
      assert !s.x2.selected "reference taken from an entry that was not live";
      ok := reference.valid = n.atomic[h.tile].valid;
      if ok & reference.valid then
        ok := reference.version = n.atomic[h.tile].version;
      end;
      assert ok "reference differs from the cache";
    end;

    n.arriving[slot].decided := true;
    n.arriving[slot].drain := !accept;
    if !accept then
      n.arriving[slot].reference := reference;
    end;
    n.done_owed := n.done_owed + 1;
  end;

  -- A2: searches of both tables and the queue, registered
  if s.x1.valid then
    n.x2.valid := true;
    n.x2.slot := s.x1.slot;
    n.x2.header := s.x1.header;
    n.x2.read := s.x1.read;
    n.x2.owner_hit := queue_has(s, s.x1.header.tile)
      | exists i: slot_t do s.outgoing[i].valid & !s.x1.acked[i] & s.outgoing[i].tile = s.x1.header.tile endexists;
    n.x2.selected := false;
    for i: slot_t do
      if i != s.x1.slot & s.arriving[i].valid & s.arriving[i].tile = s.x1.header.tile then
        if s.arriving[i].youngest then
          n.x2.selected := true;
          n.x2.select := i;
        end;
        n.arriving[i].youngest := false;
      end;
    end;
  end;

  -- fields of a retired arriving entry are read for one more cycle at most
  for i: slot_t do
    if !s.arriving[i].valid & !n.arriving[i].valid & !(s.x2.valid & s.x2.selected & s.x2.select = i) then
      undefine n.arriving[i];
      n.arriving[i].valid := false;
    end;
  end;

  -- A1: pop and allocate
  undefine n.x1;
  n.x1.valid := false;
  if arr_grant then
    h := s.header_queue[0].header;
    for i := 0 to HEADER_QUEUE - 2 do
      if i + 1 < s.header_count then
        n.header_queue[i] := s.header_queue[i + 1];
      end;
    end;
    undefine n.header_queue[s.header_count - 1];
    n.header_count := s.header_count - 1;
    slot := (n.arriving_head + n.arriving_count) % ENTRIES;
    assert !n.arriving[slot].valid "arriving slot reused while live";
    undefine n.arriving[slot];
    n.arriving[slot].valid := true;
    n.arriving[slot].tile := h.tile;
    n.arriving[slot].version := h.version;
    n.arriving[slot].youngest := true;
    n.arriving[slot].stale := false;
    n.arriving[slot].drain := false;
    n.arriving[slot].decided := false;
    n.arriving[slot].reference.valid := true;
    n.arriving[slot].reference.version := h.version;
    n.arriving[slot].snooped := false;
    n.arriving_match[slot] := false;
    n.arriving_count := n.arriving_count + 1;
    n.x1.valid := true;
    n.x1.slot := slot;
    n.x1.header := h;
    n.x1.read := s.bank[h.tile];

    -- acknowledged mask: stamp ahead of retirement, clamped to the live entries
    acked := (s.header_queue[0].stamp + COUNTS - s.retired) % COUNTS;
    if !FIX_ACKED_MASK | acked >= COUNTS / 2 then
      acked := 0;
    elsif acked > s.outgoing_count then
      acked := s.outgoing_count;
    end;
    for i: slot_t do
      n.x1.acked[i] := (i + ENTRIES - s.outgoing_head) % ENTRIES < acked;
    end;

    -- checking: ownership and the youngest live entry as the pop edge leaves them
    n.arriving[slot].owned := queue_has(n, h.tile) | unacked_has(n, h.tile, s.header_queue[0].stamp)
      | s.header_queue[0].overtaken
      | (retiring & retiring_tile = h.tile & caught_up(s.retired, s.header_queue[0].stamp));
    found := false;
    youngest_slot := 0;
    for k := 1 to ENTRIES - 1 do
      if (slot + ENTRIES - k) % ENTRIES != slot then
        if !found & n.arriving[(slot + ENTRIES - k) % ENTRIES].valid
           & n.arriving[(slot + ENTRIES - k) % ENTRIES].tile = h.tile then
          found := true;
          youngest_slot := (slot + ENTRIES - k) % ENTRIES;
        end;
      end;
    end;
    n.arriving[slot].has_predecessor := found;
    if found then
      n.arriving[slot].predecessor := youngest_slot;
    else
      undefine n.arriving[slot].predecessor;
    end;
  end;

  -- new header from the link side, stamped with the acknowledgements so far
  if offer > 0 then
    assert n.header_count < HEADER_QUEUE "arriving header queue overflow";
    h.tile := 0;
    entry := s.atomic[h.tile];
    switch (offer - 1) % 4
    case 0:
      h.fresh := true;
      h.version := 0;
    case 1:
      h.fresh := false;
      if entry.valid then h.version := entry.version; else h.version := 0; end;
    case 2:
      h.fresh := false;
      if entry.valid then h.version := (entry.version + 1) % VERSIONS; else h.version := 1; end;
    else
      h.fresh := false;
      if entry.valid then h.version := (entry.version + 2) % VERSIONS; else h.version := 2; end;
    end;
    n.header_queue[n.header_count].header := h;
    n.header_queue[n.header_count].stamp := n.acks_received;
    n.header_queue[n.header_count].overtaken := false;
    n.header_count := n.header_count + 1;
  end;

  -- checking: the retirement at this edge is beyond the stamp of a queued header of its tile
  if retiring then
    for i := 0 to HEADER_QUEUE - 1 do
      if i < n.header_count & n.header_queue[i].header.tile = retiring_tile
         & caught_up(s.retired, n.header_queue[i].stamp) then
        n.header_queue[i].overtaken := true;
      end;
    end;
  end;

  -- checking: a snoop loaded at this edge applies to every command and entry that it finds
  if n.snoop_key.valid then
    for i: position_t do
      if i < n.queue_count & n.queue[i].tile = n.snoop_key.tile then
        n.queue[i].snooped := true;
      end;
    end;
    for i: slot_t do
      if n.outgoing[i].valid & n.outgoing[i].tile = n.snoop_key.tile then
        n.outgoing[i].snooped := true;
      end;
      if n.arriving[i].valid & n.arriving[i].tile = n.snoop_key.tile then
        n.arriving[i].snooped := true;
      end;
    end;
  end;

  s := n;
end;

startstate
begin
  undefine s;
  s.command_in.valid := false;
  s.snoop_in.valid := false;
  s.queue_count := 0;
  s.issued := 0;
  s.l1.valid := false;
  s.l2.valid := false;
  s.l3.valid := false;
  for i: slot_t do
    s.outgoing[i].valid := false;
    s.arriving[i].valid := false;
    s.outgoing_match[i] := false;
    s.arriving_match[i] := false;
  end;
  s.outgoing_head := 0;
  s.outgoing_count := 0;
  s.arriving_head := 0;
  s.arriving_count := 0;
  s.header_count := 0;
  s.x1.valid := false;
  s.x2.valid := false;
  s.snoop_key.valid := false;
  s.acks_received := 0;
  s.acks_seen := 0;
  s.retired := 0;
  s.arrivals_retired := 0;
  s.done_pending := 0;
  s.done_owed := 0;
  s.t1.valid := false;
  s.r1.valid := false;
  for t: tile_t do
    s.bank[t].valid := false;
    s.atomic[t].valid := false;
  end;
  s.last_write.valid := false;
  for i: buffer_slot_t do
    s.buffer[i].valid := false;
  end;
  s.out_losses := 0;
  commands_left := COMMAND_BUDGET;
  snoops_left := SNOOP_BUDGET;
  headers_left := HEADER_BUDGET;
  quiet_edges := 0;
end;

ruleset push: tile_input_t; snoop: tile_input_t; offer: offer_t; done: boolean; ack: ack_t; cross: boolean do
  rule "clock edge"
    (push = TILES | (commands_left > 0 & s.queue_count + (s.command_in.valid ? 1 : 0) < QUEUE))
    & (snoop = TILES | snoops_left > 0)
    & (offer = 0 | (headers_left > 0 & s.header_count < HEADER_QUEUE))
    & (!done | s.done_owed > 0)
    & ack <= acks_owed()
    & (!cross | s.acks_seen != s.acks_received)
  ==>
  begin
    if push < TILES then
      commands_left := commands_left - 1;
    end;
    if snoop < TILES then
      snoops_left := snoops_left - 1;
    end;
    if offer > 0 then
      headers_left := headers_left - 1;
    end;
    -- count edges with no new work and a partner that answers at once
    if push = TILES & snoop = TILES & offer = 0 & done = (s.done_owed > 0)
       & ack = (acks_owed() < ACKS_PER_EDGE ? acks_owed() : ACKS_PER_EDGE)
       & cross = (s.acks_seen != s.acks_received) then
      if quiet_edges < DRAIN_EDGES then
        quiet_edges := quiet_edges + 1;
      end;
    else
      quiet_edges := 0;
    end;
    clock(push, snoop, offer, done, ack, cross);
  end;
end;

invariant "no deadlock: idle within DRAIN_EDGES quiet edges"
  quiet_edges = DRAIN_EDGES -> idle();
