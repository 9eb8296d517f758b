-- ============================================================================
-- spill_msgs.m
-- Spill and refill protocol as messages
-- ============================================================================
--
-- Left out of this model:
--   timing and rates (the allocation pipeline model covers them), so the
--   spill gating of two spilling bins can only be exercised, not shown to
--   matter
--   lanes and round robin: the next record of a destination is granted
--   whenever the allocator allows it
--   bursts of more than one beat, because a ring unit is one beat here
--   AXI error responses and the AXI error counters
--   engine stalls other than one engine (STALL_BIN) stopping for good
--   configuration changes other than one new ring size (0 or 1 unit) for
--   bin RECONFIG_BIN

-- ============================================================================
-- Sizes and switches
-- ============================================================================

const
  BINS         : 2;
  WORDS        : 2;
  SLOTS        : 2;
  UNITS        : 2;
  STAGE        : 2;
  BLOCKS       : 2;
  RECORDS      : 5;
  RING_MAX     : 4;
  WQ_DEPTH     : 4;
  BQ_DEPTH     : 4;
  STALL_BIN    : 0;
  RECONFIG_BIN : 0;

  -- Settled rule switched off for a negative run:
  --   0 none, 1 spill gating, 2 write credit, 3 bin word reservation,
  --   4 slot positions, 5 bin entry at spill_count 0, 6 ring change at
  --   spill_count 0
  BROKEN       : 0;

-- ============================================================================
-- Types
-- ============================================================================

type
  bin_t    : 0..BINS-1;
  id_t     : 1..RECORDS;
  count_t  : 0..RECORDS;
  slot_t   : 0..RING_MAX-1;
  span_t   : 0..RING_MAX;
  block_id : 0..BLOCKS-1;
  beat_n   : 1..SLOTS;

  word_t : record
    n      : 1..2;
    record_id : array[0..1] of id_t;
  end;

  burst_t : record
    bin   : bin_t;
    start : slot_t;
    n     : beat_n;
    data  : array[0..SLOTS-1] of id_t;
  end;

  block_t : record
    busy   : boolean;
    landed : boolean;
    bin    : bin_t;
    start  : slot_t;
    n      : beat_n;
    data   : array[0..SLOTS-1] of id_t;
  end;

  bin_state_t : record
    granted     : count_t;
    delivered   : count_t;

    -- allocator
    spill_count : span_t;
    credits     : 0..STAGE;
    cap         : span_t;
    pending     : span_t;

    -- bin
    words       : array[0..WORDS-1] of word_t;
    nwords      : 0..WORDS;
    reserved    : 0..WORDS;
    open        : boolean;

    -- spill writer
    stage       : array[0..STAGE-1] of id_t;
    held        : span_t;
    inflight    : span_t;

    -- refill reader
    unread      : span_t;
    rd_pos      : slot_t;
    order       : array[0..BLOCKS-1] of block_id;
    norder      : 0..BLOCKS;

    -- memory, and the record expected in each ring slot
    mem         : array[slot_t] of count_t;
    expected    : array[slot_t] of id_t;
    bq          : array[0..BQ_DEPTH-1] of burst_t;
    nbq         : 0..BQ_DEPTH;
  end;

var
  bins         : array[bin_t] of bin_state_t;
  wq           : array[0..WQ_DEPTH-1] of burst_t;
  nwq          : 0..WQ_DEPTH;
  blocks       : array[block_id] of block_t;
  reconfigured : boolean;
  stalled      : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function smaller(a : span_t; b : span_t) : span_t;
begin
  if a < b then return a; else return b; end;
end;

function occupancy(b : bin_t) : 0..2*WORDS;
begin
  return bins[b].nwords + bins[b].reserved;
end;

function full(b : bin_t) : boolean;
begin
  return occupancy(b) >= WORDS & !bins[b].open;
end;

function spilling_bins() : 0..BINS;
var n : 0..BINS;
begin
  n := 0;
  for b : bin_t do
    if bins[b].spill_count > 0 then n := n + 1; end;
  end;
  return n;
end;

-- Positions wrap only when they reach the capacity, as the counters do, so
-- a position left beyond a shrunken ring runs off its end.
function advance(b : bin_t; p : slot_t; k : span_t) : slot_t;
var q : 0..2*RING_MAX;
begin
  q := p;
  for i : 1..RING_MAX do
    if i <= k then
      q := q + 1;
      if q = bins[b].cap then q := 0; end;
      assert q < bins[b].cap | q = 0 "ring position beyond the ring end";
      assert q < RING_MAX "ring position beyond the ring end";
    end;
  end;
  return q;
end;

function sent_pos(b : bin_t) : slot_t;
begin
  return advance(b, bins[b].rd_pos, bins[b].unread + bins[b].inflight);
end;

function write_pos(b : bin_t) : slot_t;
begin
  return advance(b, bins[b].rd_pos,
                 bins[b].unread + bins[b].inflight + bins[b].held);
end;

function free_block() : 0..BLOCKS;
begin
  for k : block_id do
    if !blocks[k].busy then return k; end;
  end;
  return BLOCKS;
end;

-- Allocation decision: 0 wait in H, 1 bin output, 2 spill output
function decide(b : bin_t) : 0..2;
var allowed : boolean;
begin
  if bins[b].spill_count = 0 & !full(b) then return 1; end;

  allowed := bins[b].spill_count < bins[b].cap
           & (BROKEN = 2 | bins[b].credits > 0)
           & (BROKEN = 1 | full(b) | spilling_bins() < 2);
  if allowed then return 2; end;

  if BROKEN = 5 & (bins[b].open | occupancy(b) < WORDS) then return 1; end;
  return 0;
end;

procedure apply_ring(b : bin_t);
begin
  if !isundefined(bins[b].pending) & bins[b].spill_count = 0 then
    bins[b].cap := bins[b].pending;
    bins[b].rd_pos := 0;
    undefine bins[b].pending;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  undefine bins;
  undefine wq;
  undefine blocks;
  for b : bin_t do
    bins[b].granted     := 0;
    bins[b].delivered   := 0;
    bins[b].spill_count := 0;
    bins[b].credits     := STAGE;
    bins[b].cap         := UNITS * SLOTS;
    bins[b].nwords      := 0;
    bins[b].reserved    := 0;
    bins[b].open        := false;
    bins[b].held        := 0;
    bins[b].inflight    := 0;
    bins[b].unread      := 0;
    bins[b].rd_pos      := 0;
    bins[b].norder      := 0;
    bins[b].nbq         := 0;
    for s : slot_t do bins[b].mem[s] := 0; end;
  end;
  for k : block_id do
    blocks[k].busy := false;
  end;
  nwq          := 0;
  reconfigured := false;
  stalled      := false;
end;

-- ============================================================================
-- Allocator and bin
-- ============================================================================

ruleset b : bin_t do

  rule "grant"
    bins[b].granted < RECORDS & decide(b) != 0
  ==>
  var id : id_t;
      slot : slot_t;
      choice : 0..2;
  begin
    choice := decide(b);
    id := bins[b].granted + 1;
    bins[b].granted := id;

    if choice = 1 then
      if bins[b].open then
        bins[b].words[bins[b].nwords - 1].n := 2;
        bins[b].words[bins[b].nwords - 1].record_id[1] := id;
        bins[b].open := false;
      else
        assert occupancy(b) < WORDS "grant to a bin without a free word";
        bins[b].words[bins[b].nwords].n := 1;
        bins[b].words[bins[b].nwords].record_id[0] := id;
        bins[b].nwords := bins[b].nwords + 1;
        bins[b].open := true;
      end;
    else
      slot := write_pos(b);
      assert isundefined(bins[b].stage[slot % STAGE])
        "spill record for a busy write staging slot";
      assert isundefined(bins[b].expected[slot])
        "spill record for a ring slot still in use";
      bins[b].stage[slot % STAGE] := id;
      bins[b].expected[slot] := id;
      bins[b].held := bins[b].held + 1;
      bins[b].spill_count := bins[b].spill_count + 1;
      if BROKEN != 2 then
        bins[b].credits := bins[b].credits - 1;
      end;
    end;
  end;

  rule "pairing window closes"
    bins[b].open
  ==>
  begin
    bins[b].open := false;
  end;

  rule "egress takes a word"
    bins[b].nwords > 0
    & !(stalled & b = STALL_BIN)
    & !(bins[b].open & bins[b].nwords = 1)
  ==>
  begin
    for r := 0 to 1 do
      if r < bins[b].words[0].n then
        assert bins[b].words[0].record_id[r] = bins[b].delivered + 1
          "record leaves out of grant order";
        bins[b].delivered := bins[b].delivered + 1;
      end;
    end;

    for w := 1 to WORDS - 1 do
      if w < bins[b].nwords then
        bins[b].words[w - 1] := bins[b].words[w];
      end;
    end;
    bins[b].nwords := bins[b].nwords - 1;
    undefine bins[b].words[bins[b].nwords];
  end;

-- ============================================================================
-- Spill writer
-- ============================================================================

  -- Covers both a full unit and the idle flush of a partial one.
  rule "release burst"
    bins[b].held > 0
  ==>
  var start : slot_t;
      burst : burst_t;
  begin
    start := sent_pos(b);
    burst.bin   := b;
    burst.start := start;
    burst.n     := smaller(bins[b].held, SLOTS - start % SLOTS);
    assert start + burst.n <= bins[b].cap "burst beyond the ring end";
    for i := 0 to SLOTS - 1 do
      if i < burst.n then
        burst.data[i] := bins[b].stage[(start + i) % STAGE];
      else
        undefine burst.data[i];
      end;
    end;

    assert nwq < WQ_DEPTH "write queue of the model overflows";
    wq[nwq] := burst;
    nwq := nwq + 1;
    bins[b].held := bins[b].held - burst.n;
    bins[b].inflight := bins[b].inflight + burst.n;
  end;

  rule "B response"
    bins[b].nbq > 0
  ==>
  var burst : burst_t;
  begin
    burst := bins[b].bq[0];
    assert burst.start
         = advance(b, bins[b].rd_pos, bins[b].unread)
      "B response out of order";
    for i := 0 to SLOTS - 1 do
      if i < burst.n then
        bins[b].mem[burst.start + i] := burst.data[i];
      end;
    end;
    bins[b].inflight := bins[b].inflight - burst.n;
    bins[b].unread := bins[b].unread + burst.n;

    for k := 1 to BQ_DEPTH - 1 do
      if k < bins[b].nbq then bins[b].bq[k - 1] := bins[b].bq[k]; end;
    end;
    bins[b].nbq := bins[b].nbq - 1;
    undefine bins[b].bq[bins[b].nbq];
  end;

-- ============================================================================
-- Refill reader
-- ============================================================================

  rule "issue read"
    bins[b].unread > 0
    & free_block() < BLOCKS
    & (BROKEN = 3 | occupancy(b) < WORDS)
  ==>
  var k : block_id;
      start : slot_t;
      n : beat_n;
  begin
    k := free_block();
    start := bins[b].rd_pos;
    if BROKEN = 4 then
      n := SLOTS - start % SLOTS;
    else
      n := smaller(bins[b].unread, SLOTS - start % SLOTS);
    end;

    blocks[k].busy   := true;
    blocks[k].landed := false;
    blocks[k].bin    := b;
    blocks[k].start  := start;
    blocks[k].n      := n;
    bins[b].order[bins[b].norder] := k;
    bins[b].norder := bins[b].norder + 1;

    bins[b].rd_pos := advance(b, start, n);
    bins[b].unread := bins[b].unread - smaller(n, bins[b].unread);
    if BROKEN != 3 then
      bins[b].reserved := bins[b].reserved + 1;
    end;
  end;

  -- Responses of one ID come back in order, so the oldest block of the
  -- bin that has not landed takes the data. A slot is cleared once read to
  -- keep stale data out of the state, so a stale read shows as record 0.
  rule "R data"
    exists i : 0..BLOCKS-1 do
      i < bins[b].norder & !blocks[bins[b].order[i]].landed
    end
  ==>
  var k : block_id;
      found : boolean;
      slot : slot_t;
  begin
    found := false;
    for i := 0 to BLOCKS - 1 do
      if !found & i < bins[b].norder then
        if !blocks[bins[b].order[i]].landed then
          k := bins[b].order[i];
          found := true;
        end;
      end;
    end;

    for i := 0 to SLOTS - 1 do
      if i < blocks[k].n then
        slot := blocks[k].start + i;
        assert !isundefined(bins[b].expected[slot])
          "refill returns a record that was never spilled there";
        assert bins[b].mem[slot] = bins[b].expected[slot]
          "refill returns a record other than the one written";
        blocks[k].data[i] := bins[b].expected[slot];
        undefine bins[b].expected[slot];
        bins[b].mem[slot] := 0;
      end;
    end;
    blocks[k].landed := true;
  end;

  rule "refill write"
    bins[b].norder > 0
    & blocks[bins[b].order[0]].landed
    & (BROKEN != 3 | occupancy(b) < WORDS)
  ==>
  var k : block_id;
  begin
    k := bins[b].order[0];
    if BROKEN != 3 then
      assert bins[b].reserved > 0 "refill word without a reserved bin word";
      bins[b].reserved := bins[b].reserved - 1;
    end;

    assert occupancy(b) < WORDS "refill word into a full bin";
    bins[b].words[bins[b].nwords].n := blocks[k].n;
    for i := 0 to 1 do
      if i < blocks[k].n then
        bins[b].words[bins[b].nwords].record_id[i] := blocks[k].data[i];
      end;
    end;
    bins[b].nwords := bins[b].nwords + 1;
    bins[b].spill_count := bins[b].spill_count - blocks[k].n;

    undefine blocks[k];
    blocks[k].busy := false;
    for i := 1 to BLOCKS - 1 do
      if i < bins[b].norder then bins[b].order[i - 1] := bins[b].order[i]; end;
    end;
    bins[b].norder := bins[b].norder - 1;
    undefine bins[b].order[bins[b].norder];

    apply_ring(b);
  end;

-- ============================================================================
-- Configuration
-- ============================================================================

  ruleset units : 0..1 do
    rule "ring size changes"
      !reconfigured & b = RECONFIG_BIN
    ==>
    begin
      reconfigured := true;
      bins[b].pending := units * SLOTS;
      if BROKEN = 6 then
        bins[b].cap := bins[b].pending;
        undefine bins[b].pending;
      else
        apply_ring(b);
      end;
    end;
  end;

end;

-- ============================================================================
-- AXI4 memory
-- ============================================================================

-- W beats are accepted in AW order across all IDs, and a long W stall is
-- any interleaving in which this rule waits.
rule "W accept"
  nwq > 0
==>
var burst : burst_t;
begin
  burst := wq[0];
  for i := 0 to SLOTS - 1 do
    if i < burst.n then
      undefine bins[burst.bin].stage[(burst.start + i) % STAGE];
    end;
  end;
  if BROKEN != 2 then
    bins[burst.bin].credits := bins[burst.bin].credits + burst.n;
  end;

  assert bins[burst.bin].nbq < BQ_DEPTH "B queue of the model overflows";
  bins[burst.bin].bq[bins[burst.bin].nbq] := burst;
  bins[burst.bin].nbq := bins[burst.bin].nbq + 1;

  for k := 1 to WQ_DEPTH - 1 do
    if k < nwq then wq[k - 1] := wq[k]; end;
  end;
  nwq := nwq - 1;
  undefine wq[nwq];
end;

-- ============================================================================
-- Engine stall and end of run
-- ============================================================================

rule "engine stops for good"
  !stalled
==>
begin
  stalled := true;
end;

rule "all records delivered"
  forall b : bin_t do
    bins[b].delivered = RECORDS | (stalled & b = STALL_BIN)
  end
==>
begin
end;

-- ============================================================================
-- Checks
-- ============================================================================

function places(b : bin_t; id : id_t) : 0..4*RECORDS;
var n : 0..4*RECORDS;
    p : slot_t;
    k : block_id;
begin
  n := 0;

  -- bin words
  for w := 0 to WORDS - 1 do
    if w < bins[b].nwords then
      for r := 0 to 1 do
        if r < bins[b].words[w].n then
          if bins[b].words[w].record_id[r] = id then n := n + 1; end;
        end;
      end;
    end;
  end;

  -- write staging, then accepted writes awaiting B
  for s := 0 to STAGE - 1 do
    if !isundefined(bins[b].stage[s]) then
      if bins[b].stage[s] = id then n := n + 1; end;
    end;
  end;
  for q := 0 to BQ_DEPTH - 1 do
    if q < bins[b].nbq then
      for i := 0 to SLOTS - 1 do
        if i < bins[b].bq[q].n then
          if bins[b].bq[q].data[i] = id then n := n + 1; end;
        end;
      end;
    end;
  end;

  -- acknowledged ring slots not yet read
  p := bins[b].rd_pos;
  for i := 0 to RING_MAX - 1 do
    if i < bins[b].unread then
      if bins[b].mem[p] = id then n := n + 1; end;
      if p + 1 >= bins[b].cap then p := 0; else p := p + 1; end;
    end;
  end;

  -- refill blocks, in memory until their data land
  for o := 0 to BLOCKS - 1 do
    if o < bins[b].norder then
      k := bins[b].order[o];
      for i := 0 to SLOTS - 1 do
        if i < blocks[k].n then
          if blocks[k].landed then
            if blocks[k].data[i] = id then n := n + 1; end;
          else
            if bins[b].mem[blocks[k].start + i] = id then n := n + 1; end;
          end;
        end;
      end;
    end;
  end;

  return n;
end;

invariant "every record in flight is in exactly one place"
  forall b : bin_t do
    forall id : id_t do
      (id <= bins[b].delivered | id > bins[b].granted)
      | places(b, id) = 1
    end
  end;

invariant "spill_count matches the records on the spill path"
  BROKEN = 4 |
  forall b : bin_t do
    bins[b].spill_count
      = bins[b].held + bins[b].inflight + bins[b].unread
      + (blocks[0].busy & blocks[0].bin = b ? blocks[0].n : 0)
      + (blocks[1].busy & blocks[1].bin = b ? blocks[1].n : 0)
  end;

invariant "write credits match free staging slots"
  BROKEN = 2 |
  forall b : bin_t do
    bins[b].credits
      = (isundefined(bins[b].stage[0]) ? 1 : 0)
      + (isundefined(bins[b].stage[1]) ? 1 : 0)
  end;

liveness "every running engine receives all its records"
  forall b : bin_t do
    bins[b].delivered = RECORDS | (stalled & b = STALL_BIN)
  end;
