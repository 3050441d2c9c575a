-- Poolet-RXE message model: two engines exchanging tiles over one link

const
  TILES: 1;
  VERSIONS: 8;
  NEWER_SPAN: 3;
  COUNTS: 8;
  SLOTS: 2;
  ENTRIES: 2;
  COMMANDS: 2;
  QUEUE: 2;
  CHANNEL: 3;
  ACKS_PER_BEAT: 1;
  RESEND_QUEUE: 2;
  WRITES: 4;
  CONFLICT_WRITES: 0;
  RESETS: 1;

  -- fixes, each switched off by make to show its counterexample
  FIX_REPLAY: true;
  FIX_DRAIN: true;
  FIX_ACK_ORDER: true;
  FIX_SESSION: true;
  FIX_YOUNGEST: true;
  FIX_STALE_CLEAR: true;
  FIX_HEARD_ANSWER: true;
  FIX_ACKS_FIRST: true;

type
  engine_t: 0..1;
  tile_t: 0..TILES-1;
  version_t: 0..VERSIONS-1;
  count_t: 0..COUNTS-1;
  data_t: 0..WRITES+CONFLICT_WRITES;
  writer_t: 0..2;

  -- DOWN and ADVERTISE exist only in the old start-up scheme (FIX_SESSION false)
  session_t: enum { QUIET, LISTEN, HEARD, UP, DOWN, ADVERTISE };
  kind_t: enum { TILE, NONE, SYNC };

  header_t: record
    tile: tile_t;
    version: version_t;
    fresh: boolean;
    data: data_t;
  end;

  beat_t: record
    kind: kind_t;
    heard: boolean;
    header: header_t;
    acks: 0..ENTRIES;
    credits: 0..SLOTS;
  end;

  channel_t: record
    beats: array[0..CHANNEL-1] of beat_t;
    count: 0..CHANNEL;
  end;

  arriving_header_t: record
    header: header_t;
    stamp: count_t;
  end;

  command_t: record
    tile: tile_t;
    data: data_t;
    stale: boolean;
    read: boolean;
    version: version_t;
    fresh: boolean;
  end;

  outgoing_t: record
    tile: tile_t;
    version: version_t;
    stale: boolean;
  end;

  -- BARE: sectors go out on fab_out but the metadata write is skipped (old plan)
  mode_t: enum { DELIVER, DRAIN, BARE };

  meta_t: record
    valid: boolean;
    version: version_t;
    data: data_t;
  end;

  arriving_t: record
    header: header_t;
    reference: meta_t;
    mode: mode_t;
    done: boolean;
    cancel: boolean;
  end;

  engine_state_t: record
    -- link side
    session: session_t;
    old_beats: 0..CHANNEL;
    credits: 0..SLOTS;
    acks_to_return: 0..ENTRIES;
    credits_to_return: 0..SLOTS;
    acks_received: count_t;
    slots_used: 0..SLOTS;
    outgoing_queue: array[0..QUEUE-1] of header_t;
    acks_ahead: array[0..QUEUE-1] of 0..ENTRIES;
    outgoing_queue_count: 0..QUEUE;
    arriving_queue: array[0..QUEUE-1] of arriving_header_t;
    arriving_queue_count: 0..QUEUE;

    -- core side
    acks_seen: count_t;
    retired: count_t;
    commands: array[0..COMMANDS-1] of command_t;
    command_count: 0..COMMANDS;
    outgoing: array[0..ENTRIES-1] of outgoing_t;
    outgoing_count: 0..ENTRIES;
    arriving: array[0..ENTRIES-1] of arriving_t;
    arriving_count: 0..ENTRIES;
    resends: array[0..RESEND_QUEUE-1] of tile_t;
    resend_count: 0..RESEND_QUEUE;
    cache: array[tile_t] of meta_t;

    -- fabric, with the data last exchanged through this engine as a ghost
    data: array[tile_t] of data_t;
    owed: array[tile_t] of boolean;
    written: array[tile_t] of boolean;
    held: array[tile_t] of data_t;
  end;

var
  engine: array[engine_t] of engine_state_t;
  channel: array[engine_t] of channel_t;
  latest: array[tile_t] of data_t;
  writer: array[tile_t] of writer_t;
  conflict: array[tile_t] of boolean;
  recover: array[tile_t] of boolean;
  writes_left: 0..WRITES;
  conflicts_left: 0..CONFLICT_WRITES;
  resets_left: 0..RESETS;

-- helpers

function other(e: engine_t): engine_t;
begin
  if e = 0 then return 1; else return 0; end;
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

function has_room(target: engine_t): boolean;
begin
  return channel[target].count < CHANNEL;
end;

procedure push_beat(target: engine_t; beat: beat_t);
begin
  assert channel[target].count < CHANNEL "channel overflow";
  channel[target].beats[channel[target].count] := beat;
  channel[target].count := channel[target].count + 1;
end;

procedure pop_beat(target: engine_t);
begin
  for i := 0 to CHANNEL - 2 do
    channel[target].beats[i] := channel[target].beats[i + 1];
  end;
  undefine channel[target].beats[CHANNEL - 1];
  channel[target].count := channel[target].count - 1;
end;

procedure send_sync(e: engine_t; heard: boolean);
var beat: beat_t;
begin
  undefine beat;
  beat.kind := SYNC;
  beat.heard := heard;
  push_beat(other(e), beat);
end;

function sync_in_flight(e: engine_t; heard: boolean): boolean;
begin
  return exists i: 0..CHANNEL-1 do
    i < channel[other(e)].count & channel[other(e)].beats[i].kind = SYNC
    & channel[other(e)].beats[i].heard = heard
  endexists;
end;

function outgoing_live(e: engine_t; t: tile_t): boolean;
begin
  return exists i: 0..ENTRIES-1 do
    i < engine[e].outgoing_count & engine[e].outgoing[i].tile = t
  endexists;
end;

function arriving_live(e: engine_t; t: tile_t): boolean;
begin
  return exists i: 0..ENTRIES-1 do
    i < engine[e].arriving_count & engine[e].arriving[i].header.tile = t
  endexists;
end;

-- a local write is the engine's to cover when a command of its tile is accepted and unretired
function covered(e: engine_t; t: tile_t): boolean;
begin
  return outgoing_live(e, t)
    | exists i: 0..COMMANDS-1 do
        i < engine[e].command_count & engine[e].commands[i].tile = t
      endexists;
end;

procedure drop_resends(e: engine_t; t: tile_t);
var kept: 0..RESEND_QUEUE;
begin
  kept := 0;
  for i := 0 to RESEND_QUEUE - 1 do
    if i < engine[e].resend_count then
      if engine[e].resends[i] != t then
        engine[e].resends[kept] := engine[e].resends[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i := 0 to RESEND_QUEUE - 1 do
    if i >= kept then
      undefine engine[e].resends[i];
    end;
  end;
  engine[e].resend_count := kept;
end;

-- the environment's ownership rule: a die writes a tile only when it holds the newest
-- copy and no copy of the tile is on its way to it
function copy_in_flight(e: engine_t; t: tile_t): boolean;
var p: engine_t;
begin
  p := other(e);
  return (exists i: 0..COMMANDS-1 do
            i < engine[p].command_count & engine[p].commands[i].tile = t endexists)
    | (exists i: 0..QUEUE-1 do
         (i < engine[p].outgoing_queue_count & engine[p].outgoing_queue[i].tile = t)
         | (i < engine[e].arriving_queue_count & engine[e].arriving_queue[i].header.tile = t)
       endexists)
    | (exists i: 0..CHANNEL-1 do
         i < channel[e].count & channel[e].beats[i].kind = TILE & channel[e].beats[i].header.tile = t
       endexists)
    | (exists i: 0..ENTRIES-1 do
         i < engine[e].arriving_count & engine[e].arriving[i].header.tile = t
         & !engine[e].arriving[i].done
       endexists);
end;

function owner(e: engine_t; t: tile_t): boolean;
begin
  return engine[e].data[t] = latest[t] & !copy_in_flight(e, t);
end;

-- restart of core and link state, fabric data kept
procedure restart(e: engine_t);
begin
  alias en: engine[e] do
    if FIX_SESSION then
      en.session := QUIET;
    else
      en.session := DOWN;
    end;
    en.old_beats := channel[e].count;
    en.credits := 0;
    en.acks_to_return := 0;
    en.credits_to_return := 0;
    en.acks_received := 0;
    en.slots_used := 0;
    undefine en.outgoing_queue;
    undefine en.acks_ahead;
    en.outgoing_queue_count := 0;
    undefine en.arriving_queue;
    en.arriving_queue_count := 0;
    en.acks_seen := 0;
    en.retired := 0;
    undefine en.commands;
    en.command_count := 0;
    undefine en.outgoing;
    en.outgoing_count := 0;
    undefine en.arriving;
    en.arriving_count := 0;
    undefine en.resends;
    en.resend_count := 0;
    for t: tile_t do
      en.cache[t].valid := false;
      undefine en.cache[t].version;
      undefine en.cache[t].data;
      -- after a restart the die that wrote a tile last sends it again
      if writer[t] != 2 then
        recover[t] := true;
      end;
    end;
  end;
end;

procedure enter_up(e: engine_t);
begin
  engine[e].session := UP;
  engine[e].credits := SLOTS;
end;

-- returns ride on every beat that carries anything
procedure take_returns(e: engine_t; var beat: beat_t);
var acks: 0..ENTRIES;
begin
  acks := engine[e].acks_to_return;
  if acks > ACKS_PER_BEAT then
    acks := ACKS_PER_BEAT;
  end;
  beat.acks := acks;
  beat.credits := engine[e].credits_to_return;
  engine[e].acks_to_return := engine[e].acks_to_return - acks;
  engine[e].credits_to_return := 0;
  if FIX_ACKS_FIRST then
    for i := 0 to QUEUE - 1 do
      if i < engine[e].outgoing_queue_count then
        if engine[e].acks_ahead[i] > acks then
          engine[e].acks_ahead[i] := engine[e].acks_ahead[i] - acks;
        else
          engine[e].acks_ahead[i] := 0;
        end;
      end;
    end;
  end;
end;

procedure honour_returns(e: engine_t; beat: beat_t);
begin
  engine[e].acks_received := (engine[e].acks_received + beat.acks) % COUNTS;
  assert engine[e].credits + beat.credits <= SLOTS "sector credits returned beyond the slots";
  engine[e].credits := engine[e].credits + beat.credits;
end;

procedure receive_tile(e: engine_t; beat: beat_t);
var slot: 0..QUEUE-1;
begin
  alias en: engine[e] do
    assert en.slots_used < SLOTS "tile beat with no free sector slot";
    assert en.arriving_queue_count < QUEUE "tile beat with a full arriving header queue";
    honour_returns(e, beat);
    slot := en.arriving_queue_count;
    en.arriving_queue[slot].header := beat.header;
    en.arriving_queue[slot].stamp := en.acks_received;
    en.arriving_queue_count := en.arriving_queue_count + 1;
    en.slots_used := en.slots_used + 1;
  end;
end;

function caches_agree(t: tile_t): boolean;
begin
  if engine[0].cache[t].valid != engine[1].cache[t].valid then
    return false;
  end;
  if !engine[0].cache[t].valid then
    return true;
  end;
  return engine[0].cache[t].version = engine[1].cache[t].version
    & engine[0].cache[t].data = engine[1].cache[t].data;
end;

-- quiescence: both sessions up, nothing queued or in flight
function quiet(): boolean;
begin
  return forall e: engine_t do
    engine[e].session = UP & channel[e].count = 0
    & engine[e].outgoing_queue_count = 0 & engine[e].arriving_queue_count = 0
    & engine[e].command_count = 0 & engine[e].outgoing_count = 0
    & engine[e].arriving_count = 0 & engine[e].resend_count = 0
  endforall;
end;

function settled(): boolean;
begin
  return quiet() & forall e: engine_t do
    engine[e].credits = SLOTS & engine[e].acks_to_return = 0
    & engine[e].credits_to_return = 0 & engine[e].slots_used = 0
    & engine[e].acks_seen = engine[e].acks_received & engine[e].retired = engine[e].acks_seen
    & forall t: tile_t do !engine[e].owed[t] & !recover[t] endforall
  endforall;
end;

startstate
begin
  undefine engine;
  undefine channel;
  for e: engine_t do
    channel[e].count := 0;
  end;
  for t: tile_t do
    writer[t] := 2;
    recover[t] := false;
  end;
  for e: engine_t do
    restart(e);
    for t: tile_t do
      engine[e].data[t] := 0;
      engine[e].held[t] := 0;
      engine[e].owed[t] := false;
      engine[e].written[t] := false;
    end;
    channel[e].count := 0;
    -- both engines start in a session that is already up
    engine[e].session := UP;
    engine[e].old_beats := 0;
    engine[e].credits := SLOTS;
  end;
  for t: tile_t do
    latest[t] := 0;
    writer[t] := 2;
    conflict[t] := false;
  end;
  writes_left := WRITES;
  conflicts_left := CONFLICT_WRITES;
  resets_left := RESETS;
end;

-- environment: local writes, fabric sends and deliveries, resets

ruleset e: engine_t; t: tile_t do

  rule "local write"
    writes_left > 0 & (owner(e, t) | conflicts_left > 0)
  ==>
  begin
    if !owner(e, t) then
      conflicts_left := conflicts_left - 1;
      conflict[t] := true;
    end;
    writes_left := writes_left - 1;
    latest[t] := latest[t] + 1;
    engine[e].data[t] := latest[t];
    writer[t] := e;
    engine[e].written[t] := true;
    if !covered(e, t) then
      engine[e].owed[t] := true;
    end;

    -- snoop
    for i := 0 to COMMANDS - 1 do
      if i < engine[e].command_count & engine[e].commands[i].tile = t then
        engine[e].commands[i].stale := true;
      end;
    end;
    for i := 0 to ENTRIES - 1 do
      if i < engine[e].outgoing_count & engine[e].outgoing[i].tile = t then
        engine[e].outgoing[i].stale := true;
      end;
      if i < engine[e].arriving_count & engine[e].arriving[i].header.tile = t then
        engine[e].arriving[i].cancel := true;
      end;
    end;
  end;

  rule "fabric sends tile"
    (engine[e].owed[t] | engine[e].written[t] | (recover[t] & writer[t] = e))
    & engine[e].session = UP
    & engine[e].command_count < COMMANDS
  ==>
  var slot: 0..COMMANDS-1;
  begin
    -- a younger command carries every write before it, so older entries need no resend
    if FIX_STALE_CLEAR then
      for i := 0 to COMMANDS - 1 do
        if i < engine[e].command_count & engine[e].commands[i].tile = t then
          engine[e].commands[i].stale := false;
        end;
      end;
      for i := 0 to ENTRIES - 1 do
        if i < engine[e].outgoing_count & engine[e].outgoing[i].tile = t then
          engine[e].outgoing[i].stale := false;
        end;
      end;
      drop_resends(e, t);
    end;
    slot := engine[e].command_count;
    undefine engine[e].commands[slot];
    engine[e].commands[slot].tile := t;
    engine[e].commands[slot].data := engine[e].data[t];
    engine[e].commands[slot].stale := false;
    engine[e].commands[slot].read := false;
    engine[e].command_count := engine[e].command_count + 1;
    engine[e].owed[t] := false;
    engine[e].written[t] := false;
    if writer[t] = e then
      recover[t] := false;
    end;
  end;

end;

ruleset e: engine_t do

  rule "reset"
    resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    restart(e);
  end;

  -- link session

  rule "quiet period ends"
    FIX_SESSION & engine[e].session = QUIET
  ==>
  begin
    -- every beat sent to this engine before its restart is gone by now
    for i := 1 to CHANNEL do
      if i <= engine[e].old_beats then
        pop_beat(e);
      end;
    end;
    engine[e].old_beats := 0;
    engine[e].session := LISTEN;
  end;

  rule "send sync"
    FIX_SESSION & (engine[e].session = QUIET | engine[e].session = LISTEN | engine[e].session = HEARD)
    & has_room(other(e)) & !sync_in_flight(e, engine[e].session = HEARD)
  ==>
  begin
    send_sync(e, engine[e].session = HEARD);
  end;

  rule "reset released"
    !FIX_SESSION & engine[e].session = DOWN
  ==>
  begin
    engine[e].session := ADVERTISE;
  end;

  rule "advertise credits"
    !FIX_SESSION & engine[e].session = ADVERTISE & has_room(other(e))
  ==>
  begin
    send_sync(e, false);
    engine[e].session := UP;
  end;

  rule "receive beat"
    channel[e].count > 0
    & !((engine[e].session = LISTEN | engine[e].session = HEARD)
        & channel[e].beats[0].kind = SYNC & channel[e].beats[0].heard & !has_room(other(e)))
  ==>
  var beat: beat_t;
  begin
    beat := channel[e].beats[0];
    pop_beat(e);
    if engine[e].old_beats > 0 then
      engine[e].old_beats := engine[e].old_beats - 1;
    end;

    switch engine[e].session
    case QUIET, DOWN, ADVERTISE:
      -- dropped
    case LISTEN:
      if beat.kind = SYNC then
        if beat.heard then
          send_sync(e, true);
          enter_up(e);
        else
          engine[e].session := HEARD;
        end;
      end;
    case HEARD:
      if beat.kind = SYNC & beat.heard then
        -- the partner may have gone up before it sent its own SYNC(1), so answer it
        if FIX_HEARD_ANSWER then
          send_sync(e, true);
        end;
        enter_up(e);
      end;
    case UP:
      switch beat.kind
      case SYNC:
        if FIX_SESSION then
          if !beat.heard then
            restart(e);
          end;
        else
          engine[e].credits := SLOTS;
        end;
      case NONE:
        honour_returns(e, beat);
      case TILE:
        receive_tile(e, beat);
      end;
    end;
  end;

  -- a header leaves only in a beat that carries every acknowledgement owed when it was issued
  rule "send tile beat"
    engine[e].session = UP & engine[e].outgoing_queue_count > 0 & engine[e].credits > 0
    & has_room(other(e))
    & (!FIX_ACKS_FIRST | engine[e].acks_ahead[0] <= ACKS_PER_BEAT)
  ==>
  var beat: beat_t;
  begin
    undefine beat;
    beat.kind := TILE;
    beat.header := engine[e].outgoing_queue[0];
    take_returns(e, beat);
    push_beat(other(e), beat);
    engine[e].credits := engine[e].credits - 1;
    for i := 0 to QUEUE - 2 do
      engine[e].outgoing_queue[i] := engine[e].outgoing_queue[i + 1];
      if FIX_ACKS_FIRST & i + 1 < engine[e].outgoing_queue_count then
        engine[e].acks_ahead[i] := engine[e].acks_ahead[i + 1];
      else
        undefine engine[e].acks_ahead[i];
      end;
    end;
    undefine engine[e].outgoing_queue[QUEUE - 1];
    undefine engine[e].acks_ahead[QUEUE - 1];
    engine[e].outgoing_queue_count := engine[e].outgoing_queue_count - 1;
  end;

  rule "send returns"
    engine[e].session = UP & (engine[e].acks_to_return > 0 | engine[e].credits_to_return > 0)
    & has_room(other(e))
  ==>
  var beat: beat_t;
  begin
    undefine beat;
    beat.kind := NONE;
    take_returns(e, beat);
    push_beat(other(e), beat);
  end;

  -- core: outgoing

  rule "lookup reads version"
    !FIX_REPLAY & engine[e].command_count > 0 & !engine[e].commands[0].read
  ==>
  begin
    alias c: engine[e].commands[0] do
      c.read := true;
      if engine[e].cache[c.tile].valid then
        c.version := (engine[e].cache[c.tile].version + 1) % VERSIONS;
        c.fresh := false;
      else
        c.version := 0;
        c.fresh := true;
      end;
    end;
  end;

  rule "lookup issues header"
    engine[e].command_count > 0 & (FIX_REPLAY | engine[e].commands[0].read)
    & !arriving_live(e, engine[e].commands[0].tile)
    & engine[e].outgoing_count < ENTRIES & engine[e].outgoing_queue_count < QUEUE
  ==>
  var h: header_t;
  var command: command_t;
  begin
    command := engine[e].commands[0];
    h.tile := command.tile;
    h.data := command.data;
    if FIX_REPLAY then
      if engine[e].cache[h.tile].valid then
        h.version := (engine[e].cache[h.tile].version + 1) % VERSIONS;
        h.fresh := false;
      else
        h.version := 0;
        h.fresh := true;
      end;
    else
      h.version := command.version;
      h.fresh := command.fresh;
    end;

    engine[e].outgoing[engine[e].outgoing_count].tile := h.tile;
    engine[e].outgoing[engine[e].outgoing_count].version := h.version;
    engine[e].outgoing[engine[e].outgoing_count].stale := command.stale;
    engine[e].outgoing_count := engine[e].outgoing_count + 1;
    engine[e].cache[h.tile].valid := true;
    engine[e].cache[h.tile].version := h.version;
    engine[e].cache[h.tile].data := h.data;
    engine[e].held[h.tile] := h.data;
    engine[e].outgoing_queue[engine[e].outgoing_queue_count] := h;
    if FIX_ACKS_FIRST then
      engine[e].acks_ahead[engine[e].outgoing_queue_count] := engine[e].acks_to_return;
    end;
    engine[e].outgoing_queue_count := engine[e].outgoing_queue_count + 1;

    for i := 0 to COMMANDS - 2 do
      engine[e].commands[i] := engine[e].commands[i + 1];
    end;
    undefine engine[e].commands[COMMANDS - 1];
    engine[e].command_count := engine[e].command_count - 1;
  end;

  rule "acknowledgement crosses"
    engine[e].acks_seen != engine[e].acks_received
  ==>
  begin
    engine[e].acks_seen := (engine[e].acks_seen + 1) % COUNTS;
  end;

  rule "outgoing entry retires"
    engine[e].retired != engine[e].acks_seen
    & (engine[e].outgoing_count = 0 | !engine[e].outgoing[0].stale
       | engine[e].resend_count < RESEND_QUEUE)
  ==>
  begin
    assert engine[e].outgoing_count > 0 "acknowledgement with no outgoing entry";
    if engine[e].outgoing[0].stale then
      engine[e].resends[engine[e].resend_count] := engine[e].outgoing[0].tile;
      engine[e].resend_count := engine[e].resend_count + 1;
    end;
    for i := 0 to ENTRIES - 2 do
      engine[e].outgoing[i] := engine[e].outgoing[i + 1];
    end;
    undefine engine[e].outgoing[ENTRIES - 1];
    engine[e].outgoing_count := engine[e].outgoing_count - 1;
    engine[e].retired := (engine[e].retired + 1) % COUNTS;
  end;

  -- core: arriving

  rule "arriving check"
    engine[e].arriving_queue_count > 0
    & (!FIX_ACK_ORDER | caught_up(engine[e].retired, engine[e].arriving_queue[0].stamp))
  ==>
  var h: header_t;
  var reference: meta_t;
  var accept: boolean;
  var slot: 0..ENTRIES-1;
  begin
    assert engine[e].arriving_count < ENTRIES "arriving header with a full arriving table";
    h := engine[e].arriving_queue[0].header;
    for i := 0 to QUEUE - 2 do
      engine[e].arriving_queue[i] := engine[e].arriving_queue[i + 1];
    end;
    undefine engine[e].arriving_queue[QUEUE - 1];
    engine[e].arriving_queue_count := engine[e].arriving_queue_count - 1;

    -- reference: what the cache will hold once the live entries of the tile retire
    reference := engine[e].cache[h.tile];
    if FIX_YOUNGEST then
      for i := 0 to ENTRIES - 1 do
        if i < engine[e].arriving_count & engine[e].arriving[i].header.tile = h.tile then
          if engine[e].arriving[i].cancel then
            undefine reference;
            reference.valid := false;
          else
            reference := engine[e].arriving[i].reference;
          end;
        end;
      end;
    end;

    if outgoing_live(e, h.tile) then
      assert conflict[h.tile] "ownership error without a conflicting write";
      accept := false;
    else
      if h.fresh | !reference.valid then
        accept := true;
      else
        assert conflict[h.tile] | h.version != reference.version | h.data = reference.data
          "version reused for other data";
        accept := newer(h.version, reference.version);
        assert accept | conflict[h.tile] | h.data <= reference.data
          | h.data <= engine[e].data[h.tile] "newer data drained";
      end;
    end;

    slot := engine[e].arriving_count;
    engine[e].arriving[slot].header := h;
    if accept then
      engine[e].arriving[slot].reference.valid := true;
      engine[e].arriving[slot].reference.version := h.version;
      engine[e].arriving[slot].reference.data := h.data;
    else
      engine[e].arriving[slot].reference := reference;
    end;
    if accept then
      engine[e].arriving[slot].mode := DELIVER;
    elsif FIX_DRAIN then
      engine[e].arriving[slot].mode := DRAIN;
    else
      engine[e].arriving[slot].mode := BARE;
    end;
    engine[e].arriving[slot].done := false;
    engine[e].arriving[slot].cancel := false;
    engine[e].arriving_count := engine[e].arriving_count + 1;
  end;

  rule "fab_out delivers or drains"
    exists i: 0..ENTRIES-1 do i < engine[e].arriving_count & !engine[e].arriving[i].done endexists
  ==>
  var found: boolean;
  begin
    found := false;
    for i := 0 to ENTRIES - 1 do
      if !found & i < engine[e].arriving_count & !engine[e].arriving[i].done then
        found := true;
        alias a: engine[e].arriving[i] do
          if a.mode != DRAIN then
            assert conflict[a.header.tile] | a.header.data >= engine[e].data[a.header.tile]
              "older data delivered over newer";
            engine[e].data[a.header.tile] := a.header.data;
            engine[e].held[a.header.tile] := a.header.data;
          end;
          a.done := true;
        end;
      end;
    end;
    engine[e].slots_used := engine[e].slots_used - 1;
    engine[e].credits_to_return := engine[e].credits_to_return + 1;
  end;

  rule "arriving entry retires"
    engine[e].arriving_count > 0 & engine[e].arriving[0].done
  ==>
  begin
    alias a: engine[e].arriving[0] do
      if a.cancel then
        engine[e].cache[a.header.tile].valid := false;
        undefine engine[e].cache[a.header.tile].version;
        undefine engine[e].cache[a.header.tile].data;
      elsif a.mode = DELIVER then
        engine[e].cache[a.header.tile].valid := true;
        engine[e].cache[a.header.tile].version := a.header.version;
        engine[e].cache[a.header.tile].data := a.header.data;
      end;
    end;
    for i := 0 to ENTRIES - 2 do
      engine[e].arriving[i] := engine[e].arriving[i + 1];
    end;
    undefine engine[e].arriving[ENTRIES - 1];
    engine[e].arriving_count := engine[e].arriving_count - 1;
    assert engine[e].acks_to_return < ENTRIES "more acknowledgements than entries";
    engine[e].acks_to_return := engine[e].acks_to_return + 1;
  end;

  rule "fab_out sends resend"
    engine[e].resend_count > 0
  ==>
  begin
    engine[e].owed[engine[e].resends[0]] := true;
    for i := 0 to RESEND_QUEUE - 2 do
      if i + 1 < engine[e].resend_count then
        engine[e].resends[i] := engine[e].resends[i + 1];
      end;
    end;
    undefine engine[e].resends[RESEND_QUEUE - 1];
    engine[e].resend_count := engine[e].resend_count - 1;
  end;

end;

-- properties

invariant "partner keeps stale data with no resend pending"
  quiet() -> forall t: tile_t do
    conflict[t] | recover[t] | engine[0].owed[t] | engine[1].owed[t]
    | (engine[0].data[t] = engine[1].data[t] & caches_agree(t))
  endforall;

invariant "metadata and sectors delivered apart"
  forall e: engine_t do forall t: tile_t do
    (engine[e].cache[t].valid
     & !exists i: 0..ENTRIES-1 do
          i < engine[e].arriving_count & engine[e].arriving[i].header.tile = t
          & engine[e].arriving[i].done
        endexists)
    -> engine[e].cache[t].data = engine[e].held[t]
  endforall endforall;

liveness "every state can reach quiescence"
  settled();
