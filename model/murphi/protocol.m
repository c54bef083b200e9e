-- Ordering protocol of the unit at message level, one slice holding every pixel

const
  CLUSTERS: 2;
  CREDITS: 1;
  TAGS: 4;
  PIXELS: 3;
  SAMPLES: 2;
  PIPE_DEPTH: 1;

  -- The top counts ENTRIES of the table, as many as the clusters' credits.
  -- The other AHEAD_ENTRIES hold BLENDs answered ahead of the sweep.
  ENTRIES: 2;
  AHEAD_ENTRIES: 1;
  TABLE: ENTRIES + AHEAD_ENTRIES;

  -- A waiting BLEND is answered ahead only while one of AHEAD_ENTRIES is
  -- free. Setting this to false answers every one, which must fail.
  AHEAD_LIMIT: true;

type
  ClusterId: 0..CLUSTERS - 1;
  Tag: 0..TAGS - 1;
  Pixel: 0..PIXELS - 1;
  Sample: 0..SAMPLES - 1;
  Tile: 0..1;
  Mask: array [Sample] of boolean;
  Operation: enum { BLEND, FETCH, TILE_END };
  EntryState: enum { WAITING, RELEASED };

  -- The sample mask is chosen when the merge admits the operation, because
  -- nothing looks at it before then.
  OrderedMessage: record
    op: Operation;
    tag: Tag;
    pixel: Pixel;
  end;

  -- The fragment table is kept oldest first, so its index is the age order.
  -- earlier, tile and held are checking state only. early marks a BLEND
  -- answered ahead of the sweep, whose entry the top no longer counts, and
  -- held an operation that waits for the sweep to clear its pixel.
  Entry: record
    state: EntryState;
    op: Operation;
    pixel: Pixel;
    tag: Tag;
    port: ClusterId;
    mask: Mask;
    tile: Tile;
    earlier: 0..TABLE + PIPE_DEPTH;
    early: boolean;
    held: boolean;
  end;

  PendingStore: record
    tag: Tag;
    pixel: Pixel;
    remaining: Mask;
  end;

  -- An answered FETCH stays in pending, and holds its credit, until the
  -- STORE that retires it.
  Cluster: record
    credits: 0..CREDITS;
    pendingCount: 0..CREDITS;
    pending: array [0..CREDITS - 1] of PendingStore;
  end;

var
  cluster: array [ClusterId] of Cluster;
  nextTag: Tag;
  admitTile: Tile;

  orderedCount: array [ClusterId] of 0..CREDITS;
  ordered: array [ClusterId] of array [0..CREDITS - 1] of OrderedMessage;

  expectTag: Tag;
  tileEndHeld: boolean;
  tileEndPort: ClusterId;
  sweepActive: boolean;
  sweepResolve: boolean;
  sweepNext: Pixel;
  entryCredits: 0..ENTRIES;

  outstanding: array [Pixel] of 0..TABLE + PIPE_DEPTH;
  tableCount: 0..TABLE;
  table: array [0..TABLE - 1] of Entry;
  pipeCount: 0..PIPE_DEPTH;
  pipe: array [0..PIPE_DEPTH - 1] of Pixel;
  storeDropped: boolean;

  unretiredWrite: array [Pixel] of Mask;
  pixelTile: array [Pixel] of Tile;

function Empty(m: Mask): boolean;
begin
  return forall s: Sample do !m[s] end;
end;

function NoSamples(): Mask;
var
  m: Mask;
begin
  for s: Sample do
    m[s] := false;
  end;
  return m;
end;

function NextTag(t: Tag): Tag;
begin
  if t = TAGS - 1 then
    return 0;
  end;
  return t + 1;
end;

-- A pixel that the running sweep has not yet cleared. The slice learns of a
-- sweep from SWEEP 0, so until then it treats every pixel as cleared.
function AwaitsSweep(p: Pixel): boolean;
begin
  return sweepActive & sweepNext > 0 & p >= sweepNext;
end;

function EntriesAt(p: Pixel): 0..TABLE;
var
  n: 0..TABLE;
begin
  n := 0;
  for e: 0..TABLE - 1 do
    if e < tableCount then
      if table[e].pixel = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function PipeAt(p: Pixel): 0..PIPE_DEPTH;
var
  n: 0..PIPE_DEPTH;
begin
  n := 0;
  for k: 0..PIPE_DEPTH - 1 do
    if k < pipeCount then
      if pipe[k] = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function EarlyBlends(): 0..TABLE;
var
  n: 0..TABLE;
begin
  n := 0;
  for e: 0..TABLE - 1 do
    if e < tableCount then
      if table[e].early then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function ReleasedFetches(c: ClusterId): 0..TABLE;
var
  n: 0..TABLE;
begin
  n := 0;
  for e: 0..TABLE - 1 do
    if e < tableCount then
      if table[e].port = c & table[e].op = FETCH & table[e].state = RELEASED then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Operations of a cluster that it still counts and that are in the top or the
-- slice without an answer. A released FETCH is answered but is counted by
-- pending instead, until its STORE.
function Unanswered(c: ClusterId): 0..TABLE + 1;
var
  n: 0..TABLE + 1;
begin
  n := 0;
  for e: 0..TABLE - 1 do
    if e < tableCount then
      if table[e].port = c & !table[e].early &
         !(table[e].op = FETCH & table[e].state = RELEASED) then
        n := n + 1;
      end;
    end;
  end;
  if tileEndHeld then
    if tileEndPort = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function HeadMatches(c: ClusterId): boolean;
begin
  return orderedCount[c] > 0 & ordered[c][0].tag = expectTag;
end;

-- Queue helpers

procedure PopOrdered(c: ClusterId);
begin
  for i: 0..CREDITS - 1 do
    if i + 1 < orderedCount[c] then
      ordered[c][i] := ordered[c][i + 1];
    end;
  end;
  undefine ordered[c][CREDITS - 1];
  orderedCount[c] := orderedCount[c] - 1;
end;

procedure RemoveEntry(e: 0..TABLE - 1);
begin
  for i: 0..TABLE - 2 do
    if i >= e then
      table[i] := table[i + 1];
    end;
  end;
  undefine table[TABLE - 1];
  tableCount := tableCount - 1;
end;

procedure RemovePipe(k: 0..PIPE_DEPTH - 1);
begin
  for i: 0..PIPE_DEPTH - 1 do
    if i >= k & i + 1 < pipeCount then
      pipe[i] := pipe[i + 1];
    end;
  end;
  undefine pipe[PIPE_DEPTH - 1];
  pipeCount := pipeCount - 1;
end;

procedure RemovePending(c: ClusterId; j: 0..CREDITS - 1);
begin
  for i: 0..CREDITS - 1 do
    if i >= j & i + 1 < cluster[c].pendingCount then
      cluster[c].pending[i] := cluster[c].pending[i + 1];
    end;
  end;
  undefine cluster[c].pending[CREDITS - 1];
  cluster[c].pendingCount := cluster[c].pendingCount - 1;
end;

-- Data check on every read of the tile buffer

procedure CheckRead(p: Pixel; m: Mask);
begin
  for s: Sample do
    if m[s] then
      assert !unretiredWrite[p][s] "read of a sample written by an operation that has not retired";
    end;
  end;
end;

-- Credits. The cluster takes every answer at once, because fetch returns
-- never wait and a later take only narrows what the cluster can do. A FETCH's
-- answer gives no credit back, since the cluster counts the FETCH until its
-- STORE.

procedure ReturnCredit(c: ClusterId);
begin
  assert cluster[c].credits < CREDITS "credit returned to a cluster with every credit back";
  cluster[c].credits := cluster[c].credits + 1;
end;

procedure ReturnEntry();
begin
  assert entryCredits < ENTRIES "entry credit returned to a full count";
  entryCredits := entryCredits + 1;
end;

procedure SendAnswer(c: ClusterId; op: Operation; t: Tag; p: Pixel; m: Mask);
var
  n: 0..CREDITS;
begin
  if op = FETCH then
    n := cluster[c].pendingCount;
    assert n < CREDITS "more answered FETCHes than credits";
    cluster[c].pending[n].tag := t;
    cluster[c].pending[n].pixel := p;
    cluster[c].pending[n].remaining := m;
    cluster[c].pendingCount := n + 1;
  else
    ReturnCredit(c);
  end;
end;

-- Release of the oldest waiting entry at a pixel, by a retirement or by the
-- SWEEP that clears the pixel

procedure ReleaseOldest(p: Pixel; byRetirement: boolean);
var
  found: boolean;
begin
  found := false;
  for e: 0..TABLE - 1 do
    if !found & e < tableCount then
      if table[e].pixel = p & table[e].state = WAITING then
        found := true;
        assert table[e].earlier = 0 "release before an earlier operation at the pixel retired";
        assert table[e].tile = pixelTile[p] "release before the sweep cleared the pixel";
        cover "a retirement releases an operation that waited for the sweep"
          byRetirement & table[e].held;
        table[e].state := RELEASED;
        table[e].held := false;
        if table[e].op = FETCH then
          CheckRead(p, table[e].mask);
          SendAnswer(table[e].port, FETCH, table[e].tag, p, table[e].mask);
        end;
      end;
    end;
  end;
  if !found then
    assert outstanding[p] = 0 "count left with no waiting entry, so the pixel hangs";
  end;
end;

procedure Retire(p: Pixel);
begin
  assert outstanding[p] > 0 "retirement at a pixel with nothing outstanding";
  outstanding[p] := outstanding[p] - 1;
  for s: Sample do
    unretiredWrite[p][s] := false;
  end;

  for e: 0..TABLE - 1 do
    if e < tableCount then
      if table[e].pixel = p & table[e].state = WAITING then
        assert table[e].earlier > 0 "waiting entry with nothing earlier";
        table[e].earlier := table[e].earlier - 1;
      end;
    end;
  end;

  ReleaseOldest(p, true);
end;

-- Reset state, kept by the tile buffer across a core reset

procedure CoreReset();
begin
  for c: ClusterId do
    cluster[c].credits := CREDITS;
    cluster[c].pendingCount := 0;
    undefine cluster[c].pending;
    orderedCount[c] := 0;
    undefine ordered[c];
  end;
  nextTag := 0;
  admitTile := 0;
  expectTag := 0;
  tileEndHeld := false;
  undefine tileEndPort;
  sweepActive := true;
  sweepResolve := false;
  sweepNext := 0;
  entryCredits := ENTRIES;
  for p: Pixel do
    outstanding[p] := 0;
    pixelTile[p] := 1;
    for s: Sample do
      unretiredWrite[p][s] := false;
    end;
  end;
  tableCount := 0;
  undefine table;
  pipeCount := 0;
  undefine pipe;
  storeDropped := false;
end;

startstate "power-up"
begin
  CoreReset();
end;

-- Cluster sends an ordered operation with the next tag, needs a credit

ruleset c: ClusterId; op: Operation; p: Pixel do
  rule "cluster sends ordered"
    cluster[c].credits > 0 & !(sweepActive & !sweepResolve) & (op != TILE_END | p = 0)
  ==>
  var
    n: 0..CREDITS;
  begin
    n := orderedCount[c];
    assert n < CREDITS "ordered FIFO overflow";
    cover "a cluster sends again while its BLEND answered ahead waits"
      exists e: 0..TABLE - 1 do e < tableCount & table[e].early & table[e].port = c end;
    ordered[c][n].op := op;
    ordered[c][n].tag := nextTag;
    if op != TILE_END then
      ordered[c][n].pixel := p;
    end;
    orderedCount[c] := n + 1;
    nextTag := NextTag(nextTag);
    cluster[c].credits := cluster[c].credits - 1;
  end;
end;

-- STORE, matched by pixel and tag

procedure StoreArrives(c: ClusterId; t: Tag; p: Pixel; m: Mask);
var
  found: boolean;
  match: 0..TABLE - 1;
  retire: boolean;
begin
  found := false;
  for e: 0..TABLE - 1 do
    if e < tableCount then
      if table[e].state = RELEASED & table[e].op = FETCH & table[e].pixel = p & table[e].tag = t then
        assert !found "two released FETCHes match one STORE";
        found := true;
        match := e;
      end;
    end;
  end;

  if !found then
    storeDropped := true;
  else
    assert table[match].port = c "STORE from another port than its FETCH";
    retire := Empty(m);
    for s: Sample do
      if m[s] & table[match].mask[s] then
        unretiredWrite[p][s] := true;
        table[match].mask[s] := false;
      end;
    end;
    if Empty(table[match].mask) then
      retire := true;
    end;
    if retire then
      RemoveEntry(match);
      ReturnEntry();
      Retire(p);
    end;
  end;
end;

-- Cluster sends a STORE for a fetched fragment. Each STORE writes at least one
-- remaining sample or ends the fragment, so a cluster sends a bounded number.
-- The STORE path never waits behind an ordered operation, so its transit is
-- taken as part of the send. The cluster counts the FETCH until 16 cycles
-- after its last STORE, by which time the entry credit has reached the top,
-- so both come back here.

ruleset c: ClusterId; j: 0..CREDITS - 1; m0: boolean; m1: boolean do
  rule "cluster sends STORE"
    j < cluster[c].pendingCount &
    ((!m0 & !m1) | Empty(cluster[c].pending[j].remaining) |
     (m0 & cluster[c].pending[j].remaining[0]) | (m1 & cluster[c].pending[j].remaining[1]))
  ==>
  var
    m: Mask;
    done: boolean;
    retires: boolean;
    t: Tag;
    p: Pixel;
  begin
    m[0] := m0;
    m[1] := m1;
    t := cluster[c].pending[j].tag;
    p := cluster[c].pending[j].pixel;
    done := Empty(m);
    for s: Sample do
      if m[s] then
        cluster[c].pending[j].remaining[s] := false;
      end;
    end;
    retires := done | Empty(cluster[c].pending[j].remaining);
    if retires then
      RemovePending(c, j);
    end;
    StoreArrives(c, t, p, m);
    if retires then
      ReturnCredit(c);
    end;
  end;
end;

-- Ordered merge, strictly in tag order. Next-tile operations go at any pixel
-- once SWEEP 0 has been sent, and only on the top's count of free entries.

function CanAdmit(c: ClusterId): boolean;
begin
  if !HeadMatches(c) then
    return false;
  end;
  if ordered[c][0].op = TILE_END then
    return !sweepActive & !tileEndHeld;
  end;
  return !tileEndHeld & entryCredits > 0 & !(sweepActive & sweepNext = 0);
end;

-- Masks of ordered operations are empty or full. Partial coverage is left to
-- the STOREs, which write any subset of the remaining samples.

ruleset c: ClusterId; m0: boolean; m1: boolean do
  rule "merge admits"
    CanAdmit(c) &
    (ordered[c][0].op != TILE_END | (!m0 & !m1)) &
    m0 = m1
  ==>
  var
    message: OrderedMessage;
    p: Pixel;
    m: Mask;
    e: 0..TABLE - 1;
  begin
    message := ordered[c][0];
    m[0] := m0;
    m[1] := m1;
    for d: ClusterId do
      if d != c then
        assert !HeadMatches(d) "two ports hold the expected tag";
      end;
    end;
    PopOrdered(c);
    expectTag := NextTag(expectTag);

    if message.op = TILE_END then
      tileEndHeld := true;
      tileEndPort := c;
      admitTile := 1 - admitTile;
    else
      assert tableCount < TABLE "operation sent to a slice with no free entry";
      entryCredits := entryCredits - 1;
      p := message.pixel;
      e := tableCount;
      table[e].op := message.op;
      table[e].pixel := p;
      if message.op = FETCH then
        table[e].tag := message.tag;
      end;
      table[e].port := c;
      table[e].mask := m;
      table[e].tile := admitTile;
      table[e].earlier := outstanding[p];
      table[e].early := false;
      table[e].held := AwaitsSweep(p);
      tableCount := tableCount + 1;
      outstanding[p] := outstanding[p] + 1;

      if AwaitsSweep(p) then
        table[e].state := WAITING;
        if message.op = BLEND & (!AHEAD_LIMIT | EarlyBlends() < AHEAD_ENTRIES) then
          table[e].early := true;
          SendAnswer(c, BLEND, 0, p, m);
          ReturnEntry();
        end;
        cover "a BLEND waits for the sweep unanswered, every ahead entry taken"
          message.op = BLEND & !table[e].early;
      elsif outstanding[p] = 1 then
        assert admitTile = pixelTile[p] "release before the sweep cleared the pixel";
        table[e].state := RELEASED;
        if message.op = FETCH then
          CheckRead(p, m);
          SendAnswer(c, FETCH, message.tag, p, m);
        end;
      else
        table[e].state := WAITING;
      end;

      cover "a counted FETCH takes the last entry while a BLEND answered ahead holds another"
        message.op = FETCH & tableCount = TABLE & EarlyBlends() > 0;
    end;
  end;
end;

-- TILE_END release once every count is zero and every entry is back

rule "tile end released"
  tileEndHeld & tableCount = 0 & pipeCount = 0 & entryCredits = ENTRIES &
  (forall p: Pixel do outstanding[p] = 0 end)
==>
begin
  SendAnswer(tileEndPort, TILE_END, 0, 0, NoSamples());
  tileEndHeld := false;
  undefine tileEndPort;
  sweepActive := true;
  sweepResolve := true;
  sweepNext := 0;
end;

-- Sweep, one pixel index per step. The SWEEP releases the oldest operation
-- waiting at its pixel, as a retirement does, but leaves the count alone.

rule "sweep step"
  sweepActive
==>
var
  all: Mask;
  p: Pixel;
begin
  p := sweepNext;
  assert PipeAt(p) = 0 &
         (forall e: 0..TABLE - 1 do e < tableCount -> !(table[e].pixel = p & table[e].state = RELEASED) end)
         "sweep meets released work at its pixel";
  if sweepResolve then
    for s: Sample do
      all[s] := true;
    end;
    CheckRead(p, all);
  end;
  pixelTile[p] := 1 - pixelTile[p];
  cover "the sweep clears a pixel with two operations waiting"
    outstanding[p] > 1;
  ReleaseOldest(p, false);

  if p = PIXELS - 1 then
    sweepActive := false;
    undefine sweepResolve;
    undefine sweepNext;
  else
    sweepNext := p + 1;
  end;
end;

-- A released BLEND moves out of the table into the read queue when the queue
-- has room, and is answered then unless it was answered ahead. pipe holds the
-- answered BLENDs, in the read queue or the blend pipeline. An empty BLEND goes
-- the same way and writes nothing.

ruleset e: 0..TABLE - 1 do
  rule "blend moves to the read queue"
    e < tableCount & pipeCount < PIPE_DEPTH & table[e].state = RELEASED & table[e].op = BLEND
  ==>
  begin
    if !table[e].early then
      SendAnswer(table[e].port, BLEND, 0, table[e].pixel, table[e].mask);
      ReturnEntry();
    end;
    CheckRead(table[e].pixel, table[e].mask);
    pipe[pipeCount] := table[e].pixel;
    pipeCount := pipeCount + 1;
    RemoveEntry(e);
  end;
end;

-- Blend writes, retirement with the last write or the token

ruleset k: 0..PIPE_DEPTH - 1 do
  rule "blend writes"
    k < pipeCount
  ==>
  var
    p: Pixel;
  begin
    p := pipe[k];
    RemovePipe(k);
    Retire(p);
  end;
end;

-- Properties

invariant "ownership: one released and unretired operation per pixel"
  forall p: Pixel do
    (forall e: 0..TABLE - 1 do
       e < tableCount -> !(table[e].pixel = p & table[e].state = RELEASED) end)
    |
    (forall k: 0..PIPE_DEPTH - 1 do k < pipeCount -> pipe[k] != p end)
  end;

invariant "ownership: at most one released entry per pixel"
  forall e: 0..TABLE - 1 do
    forall f: 0..TABLE - 1 do
      (e < f & f < tableCount & table[e].pixel = table[f].pixel) ->
        !(table[e].state = RELEASED & table[f].state = RELEASED)
    end
  end;

invariant "ownership: at most one blend write per pixel"
  forall k: 0..PIPE_DEPTH - 1 do
    forall l: 0..PIPE_DEPTH - 1 do
      (k < l & l < pipeCount) -> pipe[k] != pipe[l]
    end
  end;

invariant "a pixel with outstanding work has a released operation or waits for the sweep"
  forall p: Pixel do
    outstanding[p] > 0 ->
      ((exists e: 0..TABLE - 1 do e < tableCount & table[e].pixel = p & table[e].state = RELEASED end) |
       PipeAt(p) > 0 | AwaitsSweep(p))
  end;

invariant "count equals the operations outstanding at the pixel"
  forall p: Pixel do
    outstanding[p] = EntriesAt(p) + PipeAt(p)
  end;

invariant "order: a waiting entry is younger than the released one at its pixel"
  forall e: 0..TABLE - 1 do
    forall f: 0..TABLE - 1 do
      (e < f & f < tableCount & table[e].pixel = table[f].pixel) ->
        !(table[e].state = WAITING & table[f].state = RELEASED)
    end
  end;

invariant "every ordered operation answered exactly once"
  forall c: ClusterId do
    cluster[c].credits + orderedCount[c] + Unanswered(c) + cluster[c].pendingCount = CREDITS &
    cluster[c].pendingCount = ReleasedFetches(c)
  end;

invariant "a fetched fragment of a cluster is a released FETCH of its port"
  forall c: ClusterId do
    forall j: 0..CREDITS - 1 do
      j < cluster[c].pendingCount ->
        exists e: 0..TABLE - 1 do
          e < tableCount & table[e].port = c & table[e].op = FETCH & table[e].state = RELEASED &
          table[e].tag = cluster[c].pending[j].tag & table[e].pixel = cluster[c].pending[j].pixel
        end
    end
  end;

invariant "the top counts every entry but those of BLENDs answered ahead"
  entryCredits + tableCount - EarlyBlends() = ENTRIES;

-- This is why the ahead answers are limited. Every other entry is held by an
-- operation that its cluster counts, so a counted operation at the merge head
-- finds one free unless uncounted BLENDs take more than the extra entries.
invariant "a counted operation at the merge head never waits for an entry"
  forall c: ClusterId do
    (HeadMatches(c) & ordered[c][0].op != TILE_END) -> (entryCredits > 0 & tableCount < TABLE)
  end;

invariant "no STORE dropped"
  !storeDropped;
