-- Lane staging and replay

-- A tile is shrunk to SUBS subblocks of QUADS quads and the source draws from
-- TILES tile indices. A pass is one drawing of a tile, and its number travels
-- with every quad so that the checks can tell two drawings of one tile apart.
-- The tile takes a subblock, sends its body and returns its credit in one
-- step, since the body stream and the credit wire only add delay.

const
  TILES: 3;
  SUBS: 2;
  QUADS: 1;
  ENTRIES: 2;

  -- switch to the other slot when the older one's next subblock is incomplete
  SWITCH_SLOTS: true;

  -- send the two finished headers of a tile in the order they finished
  HEADER_ORDER: true;

type
  tile_t: scalarset(TILES);
  slot_t: 0..1;
  sub_t: 0..SUBS - 1;
  next_t: 0..SUBS;
  quad_t: 0..QUADS - 1;
  pass_t: 0..1;
  credit_t: 0..ENTRIES;
  fill_t: 0..ENTRIES;
  owed_t: 0..2;
  mode_t: enum { AWAKE, ASLEEP };

  draw_t: record
    open: boolean;
    tile: tile_t;
    sent: array [sub_t] of array [quad_t] of boolean;
  end;

  quad_msg_t: record
    valid: boolean;
    tile: tile_t;
    sub: sub_t;
    quad: quad_t;
    pass: pass_t;
  end;

  staged_t: record
    tile: tile_t;
    pass: pass_t;
  end;

  slot_state_t: record
    used: boolean;
    tile: tile_t;
    pass: pass_t;
    present: array [sub_t] of array [quad_t] of boolean;
    next: next_t;
    done: boolean;
  end;

  entry_t: record
    slot: slot_t;
    tile: tile_t;
    sub: sub_t;
    pass: pass_t;
  end;

  context_t: record
    active: boolean;
    tile: tile_t;
    pass: pass_t;
    next: sub_t;
  end;

  header_t: record
    full: boolean;
    tile: tile_t;
    pass: pass_t;
  end;

  expect_t: record
    busy: boolean;
    pass: pass_t;
    sub: sub_t;
  end;

  owed_header_t: record
    count: owed_t;
    oldest: pass_t;
  end;

var
  -- source
  draws: array [slot_t] of draw_t;
  passes: array [tile_t] of pass_t;
  quad: quad_msg_t;
  sleep_req: boolean;

  -- lane
  mode: mode_t;
  slots: array [slot_t] of slot_state_t;
  staged: array [slot_t] of array [sub_t] of array [quad_t] of staged_t;
  older: slot_t;
  credits: credit_t;

  -- tile
  fifo: array [0..ENTRIES - 1] of entry_t;
  fill: fill_t;
  contexts: array [slot_t] of context_t;
  headers: array [slot_t] of header_t;
  first_header: slot_t;

  -- checks
  body_expect: array [tile_t] of expect_t;
  owed: array [tile_t] of owed_header_t;

-- helpers

function draw_done(d: slot_t): boolean;
begin
  for s: sub_t do
    for q: quad_t do
      if !draws[d].sent[s][q] then
        return false;
      end;
    end;
  end;
  return true;
end;

function slot_full(m: slot_t): boolean;
begin
  for s: sub_t do
    for q: quad_t do
      if !slots[m].present[s][q] then
        return false;
      end;
    end;
  end;
  return true;
end;

function slot_ready(m: slot_t): boolean;
begin
  if !slots[m].used | slots[m].next = SUBS then
    return false;
  end;
  for q: quad_t do
    if !slots[m].present[slots[m].next][q] then
      return false;
    end;
  end;
  return true;
end;

function tile_open(t: tile_t): boolean;
begin
  return exists d: slot_t do draws[d].open & draws[d].tile = t end;
end;

function tile_idle(t: tile_t): boolean;
begin
  if tile_open(t) | (quad.valid & quad.tile = t) | owed[t].count > 0 then
    return false;
  end;
  for m: slot_t do
    if (slots[m].used & slots[m].tile = t) | (contexts[m].active & contexts[m].tile = t) then
      return false;
    end;
  end;
  for i: 0..ENTRIES - 1 do
    if i < fill then
      if fifo[i].tile = t then
        return false;
      end;
    end;
  end;
  return true;
end;

-- forget the pass number of a tile with nothing left in flight
procedure forget_idle_passes();
begin
  for t: tile_t do
    if tile_idle(t) then
      passes[t] := 0;
    end;
  end;
end;

procedure clear_draw(d: slot_t);
begin
  draws[d].open := false;
  undefine draws[d].tile;
  for s: sub_t do
    for q: quad_t do
      draws[d].sent[s][q] := false;
    end;
  end;
end;

procedure clear_slot(m: slot_t);
begin
  slots[m].used := false;
  undefine slots[m].tile;
  undefine slots[m].pass;
  undefine slots[m].next;
  slots[m].done := false;
  for s: sub_t do
    for q: quad_t do
      slots[m].present[s][q] := false;
    end;
  end;
end;

procedure present_quad(t: tile_t; s: sub_t; q: quad_t);
begin
  quad.valid := true;
  quad.tile := t;
  quad.sub := s;
  quad.quad := q;
  quad.pass := passes[t];
end;

procedure write_quad(m: slot_t);
begin
  -- never overwrite a quad that has not been replayed
  if !isundefined(staged[m][quad.sub][quad.quad].tile) then
    error "staged quad overwritten before replay";
  end;
  if slots[m].tile != quad.tile | slots[m].pass != quad.pass then
    error "quad written into a slot that does not own its pass";
  end;
  staged[m][quad.sub][quad.quad].tile := quad.tile;
  staged[m][quad.sub][quad.quad].pass := quad.pass;
  slots[m].present[quad.sub][quad.quad] := true;
  quad.valid := false;
  undefine quad.tile;
  undefine quad.sub;
  undefine quad.quad;
  undefine quad.pass;
end;

-- start

startstate "reset"
begin
  for d: slot_t do
    clear_draw(d);
    clear_slot(d);
    contexts[d].active := false;
    headers[d].full := false;
  end;
  for t: tile_t do
    passes[t] := 0;
    body_expect[t].busy := false;
    owed[t].count := 0;
  end;
  quad.valid := false;
  sleep_req := false;
  mode := AWAKE;
  older := 0;
  credits := ENTRIES;
  fill := 0;
  first_header := 0;
end;

-- source: next quad of an open drawing, any order

ruleset d: slot_t; s: sub_t; q: quad_t do
  rule "source presents a quad of an open tile"
    !quad.valid & draws[d].open & !draws[d].sent[s][q]
  ==>
  begin
    present_quad(draws[d].tile, s, q);
    draws[d].sent[s][q] := true;
    if draw_done(d) then
      clear_draw(d);
    end;
  end;
end;

-- source: first quad of a new drawing, at most two open

ruleset t: tile_t; s: sub_t; q: quad_t do
  rule "source opens a tile"
    !quad.valid & !tile_open(t) & exists d: slot_t do !draws[d].open end
  ==>
  var d: slot_t;
  begin
    d := draws[0].open ? 1 : 0;
    passes[t] := 1 - passes[t];
    draws[d].open := true;
    draws[d].tile := t;
    draws[d].sent[s][q] := true;
    present_quad(t, s, q);
  end;
end;

-- SoC: sleep request

rule "SoC requests sleep"
  !sleep_req & mode = AWAKE
==>
begin
  sleep_req := true;
end;

rule "SoC drops the sleep request"
  sleep_req & mode = ASLEEP
==>
begin
  sleep_req := false;
  mode := AWAKE;
  credits := ENTRIES;
end;

-- lane: take a quad under the slot rules

rule "lane joins a quad to its slot"
  mode = AWAKE & quad.valid &
  exists m: slot_t do slots[m].used & slots[m].tile = quad.tile & !slot_full(m) end
==>
var m: slot_t;
begin
  m := (slots[0].used & slots[0].tile = quad.tile & !slot_full(0)) ? 0 : 1;
  if slots[1 - m].used & slots[1 - m].tile = quad.tile & !slot_full(1 - m) then
    error "two open slots match one quad";
  end;
  write_quad(m);
end;

rule "lane opens a slot for a quad"
  mode = AWAKE & quad.valid &
  !(exists m: slot_t do slots[m].used & slots[m].tile = quad.tile & !slot_full(m) end) &
  exists m: slot_t do !slots[m].used end
==>
var m: slot_t;
begin
  m := slots[0].used ? 1 : 0;
  older := slots[1 - m].used ? 1 - m : m;
  slots[m].used := true;
  slots[m].tile := quad.tile;
  slots[m].pass := quad.pass;
  slots[m].next := 0;
  write_quad(m);
end;

-- lane: replay one subblock at a boundary

rule "lane replays a subblock"
  credits > 0 & (slot_ready(older) | (SWITCH_SLOTS & slot_ready(1 - older)))
==>
var m: slot_t;
    s: sub_t;
begin
  m := slot_ready(older) ? older : 1 - older;
  s := slots[m].next;

  -- read each quad once, from the slot's own pass
  for q: quad_t do
    if isundefined(staged[m][s][q].tile) then
      error "replayed quad was never staged or was read twice";
    end;
    if staged[m][s][q].tile != slots[m].tile | staged[m][s][q].pass != slots[m].pass then
      error "replayed quad belongs to another pass";
    end;
    undefine staged[m][s][q];
  end;

  -- a subblock beyond the tile's buffer is unexpected
  if fill = ENTRIES then
    error "subblock sent without a free entry";
  end;
  fifo[fill].slot := m;
  fifo[fill].tile := slots[m].tile;
  fifo[fill].sub := s;
  fifo[fill].pass := slots[m].pass;
  fill := fill + 1;
  credits := credits - 1;

  slots[m].next := s + 1;
  if s = SUBS - 1 then
    slots[m].done := true;
  end;
end;

ruleset m: slot_t do
  rule "lane releases a replayed slot"
    slots[m].used & slots[m].done
  ==>
  begin
    clear_slot(m);
    older := slots[1 - m].used ? 1 - m : 0;
    forget_idle_passes();
  end;
end;

-- tile: encode the oldest subblock, send its body and return its credit

rule "tile encodes a subblock"
  fill > 0 & !(fifo[0].sub = SUBS - 1 & headers[fifo[0].slot].full)
==>
var e: entry_t;
    t: tile_t;
begin
  e := fifo[0];
  t := e.tile;
  for i: 0..ENTRIES - 2 do
    fifo[i] := fifo[i + 1];
  end;
  undefine fifo[ENTRIES - 1];
  fill := fill - 1;

  -- check the slot context
  if e.sub = 0 then
    if contexts[e.slot].active then
      error "first subblock for a busy context";
    end;
    contexts[e.slot].active := true;
    contexts[e.slot].tile := t;
    contexts[e.slot].pass := e.pass;
  else
    if !contexts[e.slot].active | contexts[e.slot].tile != t |
       contexts[e.slot].pass != e.pass | contexts[e.slot].next != e.sub then
      error "subblock out of order in its context";
    end;
  end;

  -- check the body order of the tile index
  if e.sub = 0 then
    if body_expect[t].busy then
      error "two passes of one tile interleaved in the body stream";
    end;
  else
    if !body_expect[t].busy | body_expect[t].pass != e.pass | body_expect[t].sub != e.sub then
      error "body subblocks out of order";
    end;
  end;

  -- finish the tile or move on
  if e.sub = SUBS - 1 then
    contexts[e.slot].active := false;
    undefine contexts[e.slot].tile;
    undefine contexts[e.slot].pass;
    undefine contexts[e.slot].next;
    body_expect[t].busy := false;
    undefine body_expect[t].pass;
    undefine body_expect[t].sub;
    if !headers[1 - e.slot].full then
      first_header := e.slot;
    end;
    headers[e.slot].full := true;
    headers[e.slot].tile := t;
    headers[e.slot].pass := e.pass;
    if owed[t].count = 0 then
      owed[t].oldest := e.pass;
    end;
    owed[t].count := owed[t].count + 1;
  else
    contexts[e.slot].next := e.sub + 1;
    body_expect[t].busy := true;
    body_expect[t].pass := e.pass;
    body_expect[t].sub := e.sub + 1;
  end;

  -- return the credit
  if credits = ENTRIES then
    error "credit beyond ENTRIES";
  end;
  credits := credits + 1;
end;

-- header arbiter grants a finished header

ruleset h: slot_t do
  rule "arbiter takes a finished header"
    headers[h].full & (!HEADER_ORDER | !headers[1 - h].full | first_header = h)
  ==>
  var t: tile_t;
  begin
    t := headers[h].tile;
    if owed[t].count = 0 | owed[t].oldest != headers[h].pass then
      error "header sent ahead of an older pass of its tile";
    end;
    owed[t].count := owed[t].count - 1;
    if owed[t].count = 0 then
      undefine owed[t].oldest;
    else
      owed[t].oldest := 1 - owed[t].oldest;
    end;
    headers[h].full := false;
    undefine headers[h].tile;
    undefine headers[h].pass;

    forget_idle_passes();
    first_header := headers[1 - h].full ? 1 - h : 0;
  end;
end;

-- sleep drain

rule "lane drains and sleeps"
  mode = AWAKE & sleep_req & !quad.valid &
  !slots[0].used & !slots[1].used &
  credits = ENTRIES & fill = 0 &
  !headers[0].full & !headers[1].full
==>
begin
  for m: slot_t do
    if contexts[m].active then
      error "tile context open at sleep";
    end;
    for s: sub_t do
      for q: quad_t do
        if !isundefined(staged[m][s][q].tile) then
          error "staged quad lost at sleep";
        end;
      end;
    end;
  end;
  for t: tile_t do
    if body_expect[t].busy | owed[t].count != 0 then
      error "body or header incomplete at sleep";
    end;
  end;
  mode := ASLEEP;
  credits := 0;
  older := 0;
  first_header := 0;
end;

-- checks

invariant "credits are conserved"
  mode = ASLEEP | credits + fill = ENTRIES;

invariant "at most one slot still filling per tile"
  !(slots[0].used & slots[1].used & slots[0].tile = slots[1].tile &
    !slot_full(0) & !slot_full(1));

liveness "the lane can always drain and sleep"
  mode = ASLEEP;
