-- Slice interlock pipeline, one rule firing per clock cycle

-- The model leaves out TILE_END and the sweep, the response output and the
-- channel credits, STOREs without a match, the pending register in front of
-- the FETCH reads, and the five-slot queue in front of the blender (no BLEND
-- read is issued while the blend pipeline holds). An answered BLEND enters
-- the read queue in the cycle of its answer, where the RTL copies it from
-- its old entry one cycle later, which is safe because the entry can be
-- written again only at the end of that cycle. Tags are one bit wide.

const
  PIXELS: 2;
  SAMPLES: 2;
  ENTRIES: 2;
  TAGS: 2;
  STAGES: 2;

  -- The RTL's read queue holds two BLENDs. With two pixels a full queue of two
  -- leaves no released BLEND to wait for room, since each queued BLEND owns its
  -- pixel, so one entry is the size that reaches a full queue. Three table
  -- entries did not finish within 30 minutes.
  QUEUE_DEPTH: 1;

  -- An admission sees the state after the same cycle's retirement. Setting
  -- this to false gives the plan before its review, which must fail.
  ADMIT_AFTER_RETIRE: true;

  -- A color is the order tag of its writer, or CLEARED.
  CLEARED: TAGS;

type
  Pixel: 0..PIXELS - 1;
  Sample: 0..SAMPLES - 1;
  Tag: 0..TAGS - 1;
  Color: 0..TAGS;
  Mask: array [Sample] of boolean;
  Operation: enum { BLEND, FETCH };
  Request: enum { IDLE, REQ_BLEND, REQ_FETCH, REQ_STORE };
  EntryState: enum { WAITING, RELEASED };

  -- The table is kept oldest first, so its index is the age order.
  -- ahead, answered and written are checking state only.
  Entry: record
    state: EntryState;
    op: Operation;
    pixel: Pixel;
    tag: Tag;
    mask: Mask;
    unread: Mask;
    beatsDone: boolean;
    loop: boolean;
    ahead: 0..ENTRIES;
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
  outstanding: array [Pixel] of 0..ENTRIES + 1;
  tableCount: 0..ENTRIES;
  table: array [0..ENTRIES - 1] of Entry;
  queueCount: 0..QUEUE_DEPTH;
  queue: array [0..QUEUE_DEPTH - 1] of QueueEntry;
  blend: array [0..STAGES - 1] of Stage;
  sram: array [Pixel] of array [Sample] of Color;
  nextTag: Tag;
  entryCredits: 0..ENTRIES;
  creditsReturning: 0..ENTRIES;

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

procedure RemoveEntry(e: 0..ENTRIES - 1);
begin
  assert table[e].answered "entry freed before its answer";
  for i: 0..ENTRIES - 2 do
    if i >= e then
      table[i] := table[i + 1];
    end;
  end;
  undefine table[ENTRIES - 1];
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

function LoopFetch(): 0..ENTRIES;
var
  found: 0..ENTRIES;
begin
  found := ENTRIES;
  for x: 0..ENTRIES - 1 do
    if found = ENTRIES & x < tableCount then
      if table[x].state = RELEASED & table[x].loop & !table[x].beatsDone then
        found := x;
      end;
    end;
  end;
  return found;
end;

function OldestFetch(): 0..ENTRIES;
var
  found: 0..ENTRIES;
begin
  found := ENTRIES;
  for x: 0..ENTRIES - 1 do
    if found = ENTRIES & x < tableCount then
      if table[x].state = RELEASED & table[x].op = FETCH & !table[x].beatsDone then
        found := x;
      end;
    end;
  end;
  return found;
end;

function OldestUnanswered(): 0..ENTRIES;
var
  found: 0..ENTRIES;
begin
  found := ENTRIES;
  for x: 0..ENTRIES - 1 do
    if found = ENTRIES & x < tableCount then
      if table[x].state = RELEASED & table[x].op = BLEND then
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
  return LoopFetch() = ENTRIES & OldestFetch() != ENTRIES &
         OldestUnanswered() != ENTRIES & queueCount < QUEUE_DEPTH;
end;

-- Release of one operation, by admission or by retirement

procedure Release(e: 0..ENTRIES - 1; byRetirement: boolean);
var
  p: Pixel;
begin
  p := table[e].pixel;
  assert !owned[p] "two released and unretired operations at one pixel";
  assert table[e].ahead = 0 "release before every earlier operation at the pixel retired";
  owned[p] := true;
  table[e].state := RELEASED;
  if table[e].op = FETCH then
    table[e].unread := table[e].mask;
  end;
  table[e].beatsDone := false;
  table[e].loop := byRetirement & table[e].op = FETCH;
  table[e].answered := false;
end;

-- Retirement at a pixel, then the oldest waiting entry there is released

procedure Retire(p: Pixel; t: Tag; written: Mask);
var
  found: boolean;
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

  for e: 0..ENTRIES - 1 do
    if e < tableCount then
      if table[e].pixel = p & table[e].state = WAITING then
        assert table[e].ahead > 0 "waiting entry with nothing ahead";
        table[e].ahead := table[e].ahead - 1;
      end;
    end;
  end;

  found := false;
  for e: 0..ENTRIES - 1 do
    if !found & e < tableCount then
      if table[e].pixel = p & table[e].state = WAITING then
        found := true;
        Release(e, true);
      end;
    end;
  end;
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
end;

-- One clock cycle. The request is what the request input register hands to
-- the interlock in this cycle. For a STORE, e names the released FETCH that
-- the shader answers, and the STORE is matched by pixel and tag as usual.
-- answerFirst picks the answer over a FETCH's later read when both are ready.

ruleset request: Request; p: Pixel; m0: boolean; m1: boolean; e: 0..ENTRIES - 1; answerFirst: boolean do
  rule "cycle"
    (request = IDLE -> (p = 0 & !m0 & !m1 & e = 0)) &
    (request = REQ_BLEND -> (e = 0 & m0 = m1 & entryCredits > 0)) &
    (request = REQ_FETCH -> (e = 0 & (m0 | !m1) & entryCredits > 0)) &
    (request = REQ_STORE ->
      (p = 0 & e < tableCount &
       table[e].op = FETCH & table[e].state = RELEASED & table[e].beatsDone &
       ((!m0 & !m1) | Empty(table[e].mask) | (m0 & table[e].mask[0]) | (m1 & table[e].mask[1])))) &
    (answerFirst -> AnswerMeetsFetch())
  ==>
  var
    m: Mask;
    hold: boolean;
    retired: boolean;
    retiredPixel: Pixel;
    freed: 0..ENTRIES;
    storeTag: Tag;
    storePixel: Pixel;
    match: 0..ENTRIES;
    matches: 0..ENTRIES;
    reader: 0..ENTRIES;
    answer: 0..ENTRIES;
    headRead: boolean;
    s: Sample;
    out: Stage;
    q: Pixel;
    admitCount: 0..ENTRIES + 2;
    empty: Mask;
    written: Mask;
  begin
    m[0] := m0;
    m[1] := m1;
    for x: Sample do
      empty[x] := false;
    end;
    retired := false;
    freed := 0;
    hold := request = REQ_STORE;
    if hold then
      storeTag := table[e].tag;
      storePixel := table[e].pixel;
    end;

    -- entry credits freed last cycle reach the top
    entryCredits := entryCredits + creditsReturning;
    creditsReturning := 0;

    -- One table step per cycle takes the response channel, a FETCH released
    -- by a retirement first, then a later FETCH read or a BLEND's answer.
    -- The queue head reads only when no FETCH step runs and the blend
    -- pipeline does not hold. The answer needs room in the queue as it was
    -- at the start of the cycle, so a pop in the same cycle makes no room.
    reader := LoopFetch();
    if reader = ENTRIES & !answerFirst then
      reader := OldestFetch();
    end;
    answer := ENTRIES;
    if reader = ENTRIES & queueCount < QUEUE_DEPTH then
      answer := OldestUnanswered();
    end;
    headRead := reader = ENTRIES & queueCount > 0 & !hold;

    -- blend pipeline output, written unless a STORE holds it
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
    if reader != ENTRIES then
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
        assert !table[reader].answered "FETCH answered twice";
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

    -- answer, which moves the BLEND into the read queue and frees its entry
    if answer != ENTRIES then
      assert queueCount < QUEUE_DEPTH "read queue overflow";
      queue[queueCount].pixel := table[answer].pixel;
      queue[queueCount].tag := table[answer].tag;
      queue[queueCount].mask := table[answer].mask;
      queue[queueCount].unread := table[answer].mask;
      queueCount := queueCount + 1;
      table[answer].answered := true;
      RemoveEntry(answer);
      freed := freed + 1;
    end;

    -- write port and retirement, STORE first
    if request = REQ_STORE then
      matches := 0;
      match := ENTRIES;
      for x: 0..ENTRIES - 1 do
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

    -- admission, after this cycle's retirement
    if request = REQ_BLEND | request = REQ_FETCH then
      entryCredits := entryCredits - 1;
      assert tableCount < ENTRIES "admission with the table full";
      if ADMIT_AFTER_RETIRE | !retired | retiredPixel != p then
        admitCount := outstanding[p];
      else
        admitCount := outstanding[p] + 1;
      end;
      table[tableCount].pixel := p;
      table[tableCount].tag := nextTag;
      table[tableCount].mask := m;
      table[tableCount].written := empty;
      table[tableCount].ahead := outstanding[p];
      undefine table[tableCount].unread;
      table[tableCount].beatsDone := false;
      table[tableCount].loop := false;
      table[tableCount].answered := false;
      if request = REQ_BLEND then
        table[tableCount].op := BLEND;
      else
        table[tableCount].op := FETCH;
      end;
      tableCount := tableCount + 1;
      outstanding[p] := outstanding[p] + 1;
      nextTag := NextTag(nextTag);
      if admitCount = 0 then
        Release(tableCount - 1, false);
      else
        table[tableCount - 1].state := WAITING;
      end;
    end;

    creditsReturning := freed;
  end;
end;

-- Properties

function EntriesAt(p: Pixel; releasedOnly: boolean): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for x: 0..ENTRIES - 1 do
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

invariant "a pixel with outstanding work has a released operation"
  forall p: Pixel do
    outstanding[p] > 0 -> owned[p]
  end;

invariant "ownership: the released operation of a pixel is held in one place"
  forall p: Pixel do
    EntriesAt(p, true) + BlendsAt(p) = (owned[p] ? 1 : 0)
  end;

invariant "count equals the operations outstanding at the pixel"
  forall p: Pixel do
    outstanding[p] = EntriesAt(p, false) + BlendsAt(p)
  end;

invariant "no entry lost"
  entryCredits + creditsReturning + tableCount = ENTRIES;

invariant "order: no waiting entry is older than the released one at its pixel"
  forall e: 0..ENTRIES - 1 do
    forall f: 0..ENTRIES - 1 do
      (e < f & f < tableCount & table[e].pixel = table[f].pixel) ->
        !(table[e].state = WAITING & table[f].state = RELEASED)
    end
  end;
