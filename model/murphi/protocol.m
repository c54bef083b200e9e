-- Ordering protocol of the unit at message level, one slice holding both pixels

const
  CLUSTERS: 2;
  CREDITS: 1;
  TAGS: 4;
  PIXELS: 2;
  SAMPLES: 2;
  ENTRIES: 2;
  PIPE_DEPTH: 1;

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
  -- ahead and tile are checking state only.
  Entry: record
    state: EntryState;
    op: Operation;
    pixel: Pixel;
    tag: Tag;
    port: ClusterId;
    mask: Mask;
    tile: Tile;
    ahead: 0..ENTRIES;
  end;

  PendingStore: record
    tag: Tag;
    pixel: Pixel;
    remaining: Mask;
  end;

  Cluster: record
    credits: 0..CREDITS;
    pendingCount: 0..ENTRIES;
    pending: array [0..ENTRIES - 1] of PendingStore;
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

  outstanding: array [Pixel] of 0..ENTRIES + PIPE_DEPTH;
  tableCount: 0..ENTRIES;
  table: array [0..ENTRIES - 1] of Entry;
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

function EntriesAt(p: Pixel): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: 0..ENTRIES - 1 do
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

function Unanswered(c: ClusterId): 0..ENTRIES + 1;
var
  n: 0..ENTRIES + 1;
begin
  n := 0;
  for e: 0..ENTRIES - 1 do
    if e < tableCount then
      if table[e].port = c & (table[e].state = WAITING | table[e].op = BLEND) then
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

procedure RemoveEntry(e: 0..ENTRIES - 1);
begin
  for i: 0..ENTRIES - 2 do
    if i >= e then
      table[i] := table[i + 1];
    end;
  end;
  undefine table[ENTRIES - 1];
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

procedure RemovePending(c: ClusterId; j: 0..ENTRIES - 1);
begin
  for i: 0..ENTRIES - 2 do
    if i >= j then
      cluster[c].pending[i] := cluster[c].pending[i + 1];
    end;
  end;
  undefine cluster[c].pending[ENTRIES - 1];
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

-- Answer, the credit return. The cluster takes it at once, because fetch
-- returns never wait and a later take only narrows what the cluster can do.

procedure SendAnswer(c: ClusterId; op: Operation; t: Tag; p: Pixel; m: Mask);
var
  n: 0..ENTRIES;
begin
  assert cluster[c].credits < CREDITS "answer to a cluster with every credit back";
  cluster[c].credits := cluster[c].credits + 1;
  if op = FETCH then
    n := cluster[c].pendingCount;
    assert n < ENTRIES "more released FETCHes than table entries";
    cluster[c].pending[n].tag := t;
    cluster[c].pending[n].pixel := p;
    cluster[c].pending[n].remaining := m;
    cluster[c].pendingCount := n + 1;
  end;
end;

-- Retirement and release

procedure Retire(p: Pixel);
var
  found: boolean;
begin
  assert outstanding[p] > 0 "retirement at a pixel with nothing outstanding";
  outstanding[p] := outstanding[p] - 1;
  for s: Sample do
    unretiredWrite[p][s] := false;
  end;

  for e: 0..ENTRIES - 1 do
    if e < tableCount then
      if table[e].pixel = p & table[e].state = WAITING then
        assert table[e].ahead > 0 "waiting entry with nothing ahead";
        table[e].ahead := table[e].ahead - 1;
      end;
    end;
  end;

  -- oldest waiting entry of the pixel is released
  found := false;
  for e: 0..ENTRIES - 1 do
    if !found & e < tableCount then
      if table[e].pixel = p & table[e].state = WAITING then
        found := true;
        assert table[e].ahead = 0 "release before an earlier operation at the pixel retired";
        assert table[e].tile = pixelTile[p] "release before the sweep cleared the pixel";
        table[e].state := RELEASED;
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
  match: 0..ENTRIES - 1;
  retire: boolean;
begin
  found := false;
  for e: 0..ENTRIES - 1 do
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
      Retire(p);
    end;
  end;
end;

-- Cluster sends a STORE for a fetched fragment. Each STORE writes at least one
-- remaining sample or ends the fragment, so a cluster sends a bounded number.
-- The STORE path never waits behind an ordered operation, so its transit is
-- taken as part of the send.

ruleset c: ClusterId; j: 0..ENTRIES - 1; m0: boolean; m1: boolean do
  rule "cluster sends STORE"
    j < cluster[c].pendingCount &
    ((!m0 & !m1) | Empty(cluster[c].pending[j].remaining) |
     (m0 & cluster[c].pending[j].remaining[0]) | (m1 & cluster[c].pending[j].remaining[1]))
  ==>
  var
    m: Mask;
    done: boolean;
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
    if done | Empty(cluster[c].pending[j].remaining) then
      RemovePending(c, j);
    end;
    StoreArrives(c, t, p, m);
  end;
end;

-- Ordered merge, strictly in tag order

function HeadMatches(c: ClusterId): boolean;
begin
  return orderedCount[c] > 0 & ordered[c][0].tag = expectTag;
end;

function CanAdmit(c: ClusterId): boolean;
begin
  if !HeadMatches(c) then
    return false;
  end;
  if ordered[c][0].op = TILE_END then
    return !sweepActive & !tileEndHeld;
  end;
  return !tileEndHeld & tableCount < ENTRIES &
         !(sweepActive & ordered[c][0].pixel >= sweepNext);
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
      p := message.pixel;
      table[tableCount].op := message.op;
      table[tableCount].pixel := p;
      if message.op = FETCH then
        table[tableCount].tag := message.tag;
      end;
      table[tableCount].port := c;
      table[tableCount].mask := m;
      table[tableCount].tile := admitTile;
      table[tableCount].ahead := outstanding[p];
      tableCount := tableCount + 1;
      outstanding[p] := outstanding[p] + 1;

      if outstanding[p] = 1 then
        assert admitTile = pixelTile[p] "release before the sweep cleared the pixel";
        table[tableCount - 1].state := RELEASED;
        if message.op = FETCH then
          CheckRead(p, m);
          SendAnswer(c, FETCH, message.tag, p, m);
        end;
      else
        table[tableCount - 1].state := WAITING;
      end;
    end;
  end;
end;

-- TILE_END release once every count is zero and every entry is back

rule "tile end released"
  tileEndHeld & tableCount = 0 & pipeCount = 0 & (forall p: Pixel do outstanding[p] = 0 end)
==>
begin
  SendAnswer(tileEndPort, TILE_END, 0, 0, NoSamples());
  tileEndHeld := false;
  undefine tileEndPort;
  sweepActive := true;
  sweepResolve := true;
  sweepNext := 0;
end;

-- Sweep, one pixel index per step

rule "sweep step"
  sweepActive
==>
var
  all: Mask;
begin
  assert outstanding[sweepNext] = 0 "sweep meets outstanding work at its pixel";
  if sweepResolve then
    for s: Sample do
      all[s] := true;
    end;
    CheckRead(sweepNext, all);
  end;
  pixelTile[sweepNext] := 1 - pixelTile[sweepNext];
  if sweepNext = PIXELS - 1 then
    sweepActive := false;
    undefine sweepResolve;
    undefine sweepNext;
  else
    sweepNext := sweepNext + 1;
  end;
end;

-- Answer of a released BLEND. It needs room in the read queue, and it moves
-- the BLEND out of the table, so the entry is freed with the answer. pipe
-- holds the answered BLENDs, in the read queue or the blend pipeline. An
-- empty BLEND goes the same way and writes nothing.

ruleset e: 0..ENTRIES - 1 do
  rule "blend answered"
    e < tableCount & pipeCount < PIPE_DEPTH & table[e].state = RELEASED & table[e].op = BLEND
  ==>
  begin
      SendAnswer(table[e].port, BLEND, 0, table[e].pixel, table[e].mask);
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
    (forall e: 0..ENTRIES - 1 do
       e < tableCount -> !(table[e].pixel = p & table[e].state = RELEASED) end)
    |
    (forall k: 0..PIPE_DEPTH - 1 do k < pipeCount -> pipe[k] != p end)
  end;

invariant "ownership: at most one released entry per pixel"
  forall e: 0..ENTRIES - 1 do
    forall f: 0..ENTRIES - 1 do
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

invariant "a pixel with outstanding work has a released operation"
  forall p: Pixel do
    outstanding[p] > 0 ->
      ((exists e: 0..ENTRIES - 1 do e < tableCount & table[e].pixel = p & table[e].state = RELEASED end) |
       PipeAt(p) > 0)
  end;

invariant "count equals the operations outstanding at the pixel"
  forall p: Pixel do
    outstanding[p] = EntriesAt(p) + PipeAt(p)
  end;

invariant "order: a waiting entry is younger than the released one at its pixel"
  forall e: 0..ENTRIES - 1 do
    forall f: 0..ENTRIES - 1 do
      (e < f & f < tableCount & table[e].pixel = table[f].pixel) ->
        !(table[e].state = WAITING & table[f].state = RELEASED)
    end
  end;

invariant "every ordered operation answered exactly once"
  forall c: ClusterId do
    cluster[c].credits + orderedCount[c] + Unanswered(c) = CREDITS
  end;

invariant "no STORE dropped"
  !storeDropped;
