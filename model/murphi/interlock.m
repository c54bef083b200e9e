-- Slice interlock pipeline, one rule firing per clock cycle

-- The model leaves out TILE_END itself, the resolve credits, the response
-- output's credit count (a cycle may go without the credit instead), the
-- channel credits, STOREs without a match, the pending register in front of
-- the FETCH reads, and the five-slot queue in front of the blender (no BLEND
-- read is issued while the blend pipeline holds). A moved BLEND enters the
-- read queue in the cycle of its move, where the RTL copies it from its old
-- entry one cycle later, which is safe because the entry can be written
-- again only at the end of that cycle. Tags are one bit wide.

const
  PIXELS: 2;
  SAMPLES: 2;
  TAGS: 2;
  STAGES: 2;

  -- The top counts ENTRIES of the table. The other AHEAD_ENTRIES hold BLENDs
  -- answered ahead of the sweep.
  ENTRIES: 2;
  AHEAD_ENTRIES: 1;
  TABLE: ENTRIES + AHEAD_ENTRIES;

  -- The RTL's read queue holds sixteen BLENDs. With two pixels a full queue
  -- of two leaves no released BLEND to wait for room, since each queued BLEND
  -- owns its pixel, so one entry is the size that reaches a full queue.
  QUEUE_DEPTH: 1;

  -- An admission sees the state after the same cycle's retirement. Setting
  -- this to false gives the plan before its review, which must fail.
  ADMIT_AFTER_RETIRE: true;

  -- An entry answered in the cycle of its release owes no further beat, as
  -- the RTL has it with the answered clear after the release's update.
  -- Setting this to false reverses the two, which must fail.
  ANSWER_CLEAR_LAST: true;

  -- A color is the order tag of its writer, or CLEARED.
  CLEARED: TAGS;

  -- sweepNext between sweeps
  NO_SWEEP: PIXELS;

type
  Pixel: 0..PIXELS - 1;
  Sample: 0..SAMPLES - 1;
  Tag: 0..TAGS - 1;
  Color: 0..TAGS;
  Mask: array [Sample] of boolean;
  Operation: enum { BLEND, FETCH };
  Request: enum { IDLE, REQ_BLEND, REQ_FETCH, REQ_STORE, REQ_SWEEP };
  Channel: enum { FETCH_FIRST, ANSWER_FIRST, NO_CREDIT };
  EntryState: enum { WAITING, RELEASED };
  Slot: 0..TABLE;

  -- The table is kept oldest first, so its index is the age order. early and
  -- owed are the RTL's flags of a BLEND answered ahead of the sweep and of an
  -- answer beat still to send. ahead, answered and written are checking state
  -- only, and beatNow marks the beat sent in the current cycle.
  Entry: record
    state: EntryState;
    op: Operation;
    pixel: Pixel;
    tag: Tag;
    mask: Mask;
    unread: Mask;
    beatsDone: boolean;
    loop: boolean;
    early: boolean;
    owed: boolean;
    beatNow: boolean;
    ahead: 0..TABLE;
    answered: boolean;
    written: Mask;
  end;

  -- An empty mask makes the BLEND a token that reads and writes nothing.
  QueueEntry: record
    pixel: Pixel;
    tag: Tag;
    mask: Mask;
    unread: Mask;
  end;

  Stage: record
    valid: boolean;
    pixel: Pixel;
    sample: Sample;
    tag: Tag;
    last: boolean;
    mask: Mask;
  end;

var
  outstanding: array [Pixel] of 0..TABLE + 1;
  tableCount: Slot;
  table: array [0..TABLE - 1] of Entry;
  queueCount: 0..QUEUE_DEPTH;
  queue: array [0..QUEUE_DEPTH - 1] of QueueEntry;
  blend: array [0..STAGES - 1] of Stage;
  sram: array [Pixel] of array [Sample] of Color;
  nextTag: Tag;
  entryCredits: 0..ENTRIES;
  creditsReturning: 0..ENTRIES;
  sweepNext: 0..NO_SWEEP;
  aheadCount: 0..AHEAD_ENTRIES;

  reference: array [Pixel] of array [Sample] of Color;
  owned: array [Pixel] of boolean;

function Empty(m: Mask): boolean;
begin
  return forall s: Sample do !m[s] end;
end;

function NextTag(t: Tag): Tag;
begin
  if t = TAGS - 1 then
    return 0;
  end;
  return t + 1;
end;

function FirstSample(m: Mask): Sample;
begin
  for s: Sample do
    if m[s] then
      return s;
    end;
  end;
  error "no sample left to read";
  return 0;
end;

-- The slice learns of a sweep from SWEEP 0, so until then every pixel counts
-- as cleared.
function Cleared(p: Pixel): boolean;
begin
  return sweepNext = NO_SWEEP | p < sweepNext;
end;

function EarlyEntries(answeredOnly: boolean): Slot;
var
  n: Slot;
begin
  n := 0;
  for x: 0..TABLE - 1 do
    if x < tableCount then
      if table[x].early & (!answeredOnly | table[x].answered) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- TILE_END is released with the slice idle and every entry credit back, and
-- nothing of the next tile is sent before SWEEP 0.
function Idle(): boolean;
begin
  return tableCount = 0 & queueCount = 0 & entryCredits = ENTRIES &
         (forall k: 0..STAGES - 1 do !blend[k].valid end) &
         (forall p: Pixel do outstanding[p] = 0 end);
end;

procedure RemoveEntry(e: 0..TABLE - 1);
begin
  assert table[e].answered "entry freed before its answer";
  for i: 0..TABLE - 2 do
    if i >= e then
      table[i] := table[i + 1];
    end;
  end;
  undefine table[TABLE - 1];
  tableCount := tableCount - 1;
end;

procedure PopQueue();
begin
  for i: 0..QUEUE_DEPTH - 1 do
    if i + 1 < queueCount then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queueCount - 1];
  queueCount := queueCount - 1;
end;

-- Read sequencer candidates

function LoopFetch(): Slot;
var
  found: Slot;
begin
  found := TABLE;
  for x: 0..TABLE - 1 do
    if found = TABLE & x < tableCount then
      if table[x].state = RELEASED & table[x].loop & !table[x].beatsDone then
        found := x;
      end;
    end;
  end;
  return found;
end;

function OldestFetch(): Slot;
var
  found: Slot;
begin
  found := TABLE;
  for x: 0..TABLE - 1 do
    if found = TABLE & x < tableCount then
      if table[x].state = RELEASED & table[x].op = FETCH & !table[x].beatsDone then
        found := x;
      end;
    end;
  end;
  return found;
end;

-- A waiting entry that owes its beat asks to send it, and a released BLEND
-- asks to move into the read queue while the queue has room as it stood at
-- the start of the cycle.
function OldestAnswer(): Slot;
var
  found: Slot;
begin
  found := TABLE;
  for x: 0..TABLE - 1 do
    if found = TABLE & x < tableCount then
      if (table[x].state = WAITING & table[x].owed) |
         (table[x].state = RELEASED & table[x].op = BLEND & queueCount < QUEUE_DEPTH) then
        found := x;
      end;
    end;
  end;
  return found;
end;

-- The RTL sends an answer that waited a cycle ahead of a FETCH's later
-- reads. Here either may go first whenever both are ready.
function AnswerMeetsFetch(): boolean;
begin
  return LoopFetch() = TABLE & OldestFetch() != TABLE & OldestAnswer() != TABLE;
end;

-- Release of one operation, by admission, retirement or SWEEP

procedure Release(e: 0..TABLE - 1; urgent: boolean);
var
  p: Pixel;
begin
  p := table[e].pixel;
  assert !owned[p] "two released and unretired operations at one pixel";
  assert table[e].ahead = 0 "release before every earlier operation at the pixel retired";
  assert Cleared(p) "release before the sweep cleared the pixel";
  owned[p] := true;
  table[e].state := RELEASED;
  if table[e].op = FETCH then
    table[e].unread := table[e].mask;
  end;
  table[e].beatsDone := false;
  table[e].loop := urgent & table[e].op = FETCH;

  -- A beat sent in this cycle has cleared owed already. With the other order
  -- the release keeps the value from the start of the cycle.
  if ANSWER_CLEAR_LAST & table[e].beatNow then
    table[e].owed := false;
  else
    table[e].owed := table[e].owed | table[e].beatNow | (table[e].op = BLEND & !table[e].early);
  end;
end;

-- Oldest waiting entry at a pixel, for a retirement or a SWEEP

procedure ReleaseOldest(p: Pixel; bySweep: boolean);
var
  found: boolean;
begin
  found := false;
  for e: 0..TABLE - 1 do
    if !found & e < tableCount then
      if table[e].pixel = p & table[e].state = WAITING then
        found := true;
        cover "a SWEEP releases a BLEND in the cycle of its early beat" bySweep & table[e].beatNow;
        cover "a retirement releases a BLEND in the cycle of its early beat" !bySweep & table[e].beatNow;
        cover "a SWEEP releases a FETCH" bySweep & table[e].op = FETCH;
        Release(e, true);
      end;
    end;
  end;
end;

procedure Retire(p: Pixel; t: Tag; written: Mask);
begin
  assert outstanding[p] > 0 "retirement at a pixel with nothing outstanding";
  assert owned[p] "retirement without a released operation";
  outstanding[p] := outstanding[p] - 1;
  owned[p] := false;
  for s: Sample do
    if written[s] then
      reference[p][s] := t;
    end;
  end;

  for e: 0..TABLE - 1 do
    if e < tableCount then
      if table[e].pixel = p & table[e].state = WAITING then
        assert table[e].ahead > 0 "waiting entry with nothing ahead";
        table[e].ahead := table[e].ahead - 1;
      end;
    end;
  end;

  ReleaseOldest(p, false);
end;

-- Read data check, against the SRAM word before this cycle's write

procedure CheckRead(p: Pixel; s: Sample);
begin
  assert sram[p][s] = reference[p][s] "read returns a color that the earlier operations did not leave";
end;

startstate "reset"
begin
  for p: Pixel do
    outstanding[p] := 0;
    owned[p] := false;
    for s: Sample do
      sram[p][s] := CLEARED;
      reference[p][s] := CLEARED;
    end;
  end;
  tableCount := 0;
  undefine table;
  queueCount := 0;
  undefine queue;
  for k: 0..STAGES - 1 do
    undefine blend[k];
    blend[k].valid := false;
  end;
  nextTag := 0;
  entryCredits := ENTRIES;
  creditsReturning := 0;
  sweepNext := NO_SWEEP;
  aheadCount := 0;
end;

-- One clock cycle. The request is what the request input register hands to
-- the interlock in this cycle. For a STORE, e names the released FETCH that
-- the shader answers, and the STORE is matched by pixel and tag as usual.
-- channel says which table step takes the response output when more than one
-- is ready, or that it has no credit.

procedure Cycle(request: Request; p: Pixel; m: Mask; e: 0..TABLE - 1; channel: Channel);
var
  hold: boolean;
  retired: boolean;
  retiredPixel: Pixel;
  freed: 0..ENTRIES;
  storeTag: Tag;
  storePixel: Pixel;
  match: Slot;
  matches: Slot;
  reader: Slot;
  answer: Slot;
  beat: boolean;
  headRead: boolean;
  ahead: boolean;
  aheadBefore: 0..AHEAD_ENTRIES;
  s: Sample;
  out: Stage;
  q: Pixel;
  admitCount: 0..TABLE + 2;
  empty: Mask;
  written: Mask;
begin
  for x: Sample do
    empty[x] := false;
  end;
  retired := false;
  freed := 0;
  aheadBefore := aheadCount;
  hold := request = REQ_STORE | request = REQ_SWEEP;
  if request = REQ_STORE then
    storeTag := table[e].tag;
    storePixel := table[e].pixel;
  end;

  -- entry credits freed last cycle reach the top
  assert entryCredits + creditsReturning <= ENTRIES "entry credits above the top's count";
  entryCredits := entryCredits + creditsReturning;
  creditsReturning := 0;

  -- One table step per cycle takes the response channel, a FETCH released
  -- by a retirement first, then a later FETCH read or an answer. A SWEEP
  -- takes the memory, so in its cycle no FETCH reads and only an answer
  -- goes. The queue head reads only when no FETCH step runs and the blend
  -- pipeline does not hold.
  reader := TABLE;
  if request != REQ_SWEEP & channel != NO_CREDIT then
    reader := LoopFetch();
    if reader = TABLE & channel != ANSWER_FIRST then
      reader := OldestFetch();
    end;
  end;
  answer := TABLE;
  if reader = TABLE & channel != NO_CREDIT then
    answer := OldestAnswer();
  end;
  headRead := reader = TABLE & queueCount > 0 & !hold;

  -- blend pipeline output, written unless a STORE or SWEEP holds it
  undefine out;
  out.valid := false;
  if !hold then
    out := blend[STAGES - 1];
    for k: 0..STAGES - 2 do
      blend[STAGES - 1 - k] := blend[STAGES - 2 - k];
    end;
    undefine blend[0];
    blend[0].valid := false;
  end;

  -- FETCH step
  if reader != TABLE then
    q := table[reader].pixel;
    if Empty(table[reader].mask) then
      -- one zero beat, no read
      table[reader].beatsDone := true;
    else
      s := FirstSample(table[reader].unread);
      CheckRead(q, s);
      table[reader].unread[s] := false;
      if Empty(table[reader].unread) then
        table[reader].beatsDone := true;
      end;
    end;
    table[reader].loop := false;
    if table[reader].beatsDone then
      assert !table[reader].answered "operation answered twice";
      table[reader].answered := true;
    end;
  end;

  -- read queue head, popped with its last read or its token step
  if headRead then
    q := queue[0].pixel;
    assert !blend[0].valid "blend pipeline input busy";
    blend[0].valid := true;
    blend[0].pixel := q;
    blend[0].tag := queue[0].tag;
    blend[0].mask := queue[0].mask;
    if Empty(queue[0].mask) then
      blend[0].last := true;
    else
      s := FirstSample(queue[0].unread);
      CheckRead(q, s);
      queue[0].unread[s] := false;
      blend[0].sample := s;
      blend[0].last := Empty(queue[0].unread);
    end;
    if blend[0].last then
      PopQueue();
    end;
  end;

  -- Answer pick. The beat returns the entry to the top's count. A released
  -- BLEND moves into the read queue and frees its entry, and a waiting one
  -- stays.
  if answer != TABLE then
    beat := table[answer].owed;
    if beat then
      assert !table[answer].answered "operation answered twice";
      table[answer].answered := true;
      table[answer].owed := false;
      freed := freed + 1;
    end;
    if table[answer].state = RELEASED then
      cover "a BLEND answered ahead moves without a beat" !beat;
      cover "a BLEND answered ahead moves with its beat" beat & table[answer].early;
      assert queueCount < QUEUE_DEPTH "read queue overflow";
      queue[queueCount].pixel := table[answer].pixel;
      queue[queueCount].tag := table[answer].tag;
      queue[queueCount].mask := table[answer].mask;
      queue[queueCount].unread := table[answer].mask;
      queueCount := queueCount + 1;
      if table[answer].early then
        aheadCount := aheadCount - 1;
      end;
      RemoveEntry(answer);
    else
      table[answer].beatNow := true;
    end;
  end;

  -- SWEEP: resolve read, clear and release, with the count left alone
  if request = REQ_SWEEP then
    assert !owned[p] "SWEEP meets released work at its pixel";
    cover "a SWEEP meets two waiting operations" outstanding[p] > 1;
    for x: Sample do
      CheckRead(p, x);
      sram[p][x] := CLEARED;
      reference[p][x] := CLEARED;
    end;
    if p = PIXELS - 1 then
      sweepNext := NO_SWEEP;
    else
      sweepNext := p + 1;
    end;
    ReleaseOldest(p, true);
  end;

  -- write port and retirement, STORE first
  if request = REQ_STORE then
    matches := 0;
    match := TABLE;
    for x: 0..TABLE - 1 do
      if x < tableCount then
        if table[x].state = RELEASED & table[x].op = FETCH &
           table[x].pixel = storePixel & table[x].tag = storeTag then
          matches := matches + 1;
          match := x;
        end;
      end;
    end;
    assert matches = 1 "STORE matches no released FETCH or more than one";
    for x: Sample do
      if m[x] & table[match].mask[x] then
        sram[storePixel][x] := storeTag;
        table[match].written[x] := true;
        table[match].mask[x] := false;
      end;
    end;
    if Empty(m) | Empty(table[match].mask) then
      written := table[match].written;
      retired := true;
      retiredPixel := storePixel;
      RemoveEntry(match);
      freed := freed + 1;
      Retire(storePixel, storeTag, written);
    end;
  end;
  if out.valid then
    if !Empty(out.mask) then
      sram[out.pixel][out.sample] := out.tag;
    end;
    if out.last then
      retired := true;
      retiredPixel := out.pixel;
      Retire(out.pixel, out.tag, out.mask);
    end;
  end;

  -- Admission, after this cycle's retirement. At a pixel that the sweep has
  -- not cleared it waits, and a BLEND is answered ahead while the count of
  -- such BLENDs from the start of the cycle is below the limit.
  if request = REQ_BLEND | request = REQ_FETCH then
    entryCredits := entryCredits - 1;
    assert tableCount < TABLE "admission with the table full";
    if ADMIT_AFTER_RETIRE | !retired | retiredPixel != p then
      admitCount := outstanding[p];
    else
      admitCount := outstanding[p] + 1;
    end;
    ahead := !Cleared(p) & request = REQ_BLEND & aheadBefore != AHEAD_ENTRIES;
    cover "a BLEND waits for the sweep unanswered, the ahead entry taken"
      !Cleared(p) & request = REQ_BLEND & !ahead;
    table[tableCount].pixel := p;
    table[tableCount].tag := nextTag;
    table[tableCount].mask := m;
    table[tableCount].written := empty;
    table[tableCount].ahead := outstanding[p];
    undefine table[tableCount].unread;
    table[tableCount].beatsDone := false;
    table[tableCount].loop := false;
    table[tableCount].early := ahead;
    table[tableCount].owed := ahead;
    table[tableCount].beatNow := false;
    table[tableCount].answered := false;
    if request = REQ_BLEND then
      table[tableCount].op := BLEND;
    else
      table[tableCount].op := FETCH;
    end;
    tableCount := tableCount + 1;
    outstanding[p] := outstanding[p] + 1;
    nextTag := NextTag(nextTag);
    if ahead then
      aheadCount := aheadCount + 1;
    end;
    if Cleared(p) & admitCount = 0 then
      Release(tableCount - 1, false);
    else
      table[tableCount - 1].state := WAITING;
    end;
  end;

  for x: 0..TABLE - 1 do
    if x < tableCount then
      table[x].beatNow := false;
    end;
  end;
  creditsReturning := freed;
end;

-- The response output is left without a credit only in a cycle in which a
-- table step could go, since otherwise the cycle is the same as with one.
function ChannelFits(channel: Channel; sweep: boolean): boolean;
begin
  if channel = ANSWER_FIRST then
    return !sweep & AnswerMeetsFetch();
  elsif channel = NO_CREDIT then
    return OldestAnswer() != TABLE | (!sweep & OldestFetch() != TABLE);
  end;
  return true;
end;

function Pair(m0: boolean; m1: boolean): Mask;
var
  m: Mask;
begin
  m[0] := m0;
  m[1] := m1;
  return m;
end;

ruleset channel: Channel do
  rule "no request"
    ChannelFits(channel, false)
  ==>
  begin
    Cycle(IDLE, 0, Pair(false, false), 0, channel);
  end;
end;

ruleset p: Pixel; covered: boolean; channel: Channel do
  rule "BLEND admitted"
    entryCredits > 0 & ChannelFits(channel, false)
  ==>
  begin
    Cycle(REQ_BLEND, p, Pair(covered, covered), 0, channel);
  end;
end;

ruleset p: Pixel; m0: boolean; m1: boolean; channel: Channel do
  rule "FETCH admitted"
    (m0 | !m1) & entryCredits > 0 & ChannelFits(channel, false)
  ==>
  begin
    Cycle(REQ_FETCH, p, Pair(m0, m1), 0, channel);
  end;
end;

ruleset e: 0..TABLE - 1; m0: boolean; m1: boolean; channel: Channel do
  rule "STORE"
    e < tableCount &
    table[e].op = FETCH & table[e].state = RELEASED & table[e].beatsDone &
    ((!m0 & !m1) | Empty(table[e].mask) | (m0 & table[e].mask[0]) | (m1 & table[e].mask[1])) &
    ChannelFits(channel, false)
  ==>
  begin
    Cycle(REQ_STORE, table[e].pixel, Pair(m0, m1), e, channel);
  end;
end;

-- SWEEPs go in pixel order, SWEEP 0 only with the slice idle.
ruleset channel: Channel do
  rule "SWEEP"
    (sweepNext != NO_SWEEP | Idle()) & ChannelFits(channel, true)
  ==>
  begin
    if sweepNext = NO_SWEEP then
      Cycle(REQ_SWEEP, 0, Pair(false, false), 0, channel);
    else
      Cycle(REQ_SWEEP, sweepNext, Pair(false, false), 0, channel);
    end;
  end;
end;

-- Properties

function EntriesAt(p: Pixel; releasedOnly: boolean): Slot;
var
  n: Slot;
begin
  n := 0;
  for x: 0..TABLE - 1 do
    if x < tableCount then
      if table[x].pixel = p & (!releasedOnly | table[x].state = RELEASED) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- A BLEND whose last read is in the blend pipeline has left the queue.
function BlendsAt(p: Pixel): 0..QUEUE_DEPTH + STAGES;
var
  n: 0..QUEUE_DEPTH + STAGES;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queueCount then
      if queue[i].pixel = p then
        n := n + 1;
      end;
    end;
  end;
  for k: 0..STAGES - 1 do
    if blend[k].valid then
      if blend[k].pixel = p & blend[k].last then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "a pixel with outstanding work has a released operation or waits for the sweep"
  forall p: Pixel do
    outstanding[p] > 0 -> (owned[p] | !Cleared(p))
  end;

invariant "ownership: the released operation of a pixel is held in one place"
  forall p: Pixel do
    EntriesAt(p, true) + BlendsAt(p) = (owned[p] ? 1 : 0)
  end;

invariant "count equals the operations outstanding at the pixel"
  forall p: Pixel do
    outstanding[p] = EntriesAt(p, false) + BlendsAt(p)
  end;

invariant "the top counts every entry but those of BLENDs answered ahead"
  entryCredits + creditsReturning + tableCount - EarlyEntries(true) = ENTRIES;

invariant "the ahead count equals the BLENDs answered ahead in the table"
  aheadCount = EarlyEntries(false);

invariant "order: no waiting entry is older than the released one at its pixel"
  forall e: 0..TABLE - 1 do
    forall f: 0..TABLE - 1 do
      (e < f & f < tableCount & table[e].pixel = table[f].pixel) ->
        !(table[e].state = WAITING & table[f].state = RELEASED)
    end
  end;
