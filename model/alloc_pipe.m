-- ============================================================================
-- alloc_pipe.m
-- Allocation and spill pipeline, one rule per cycle
-- ============================================================================
--
-- Left out of this model:
--   the data path stages between grant and SRAM write (A, X, P) and the
--   egress skid, so a granted record is in its bin word at the grant edge
--   and a closed head word leaves at a read slot when the engine is ready
--   AXI response latency: B follows a W beat by one cycle and R follows AR
--   by one cycle, in issue order (the message model reorders and delays
--   them freely), while W readiness is an input
--   lanes with a choice of home: lane n offers records for bin n only, so
--   only the spill output sees two lanes at once
--   bursts of more than one beat, because a ring unit is one beat here
--   AXI errors, hashing and the seed
--   configuration changes (the message model changes a ring size)
--   records are tagged by their rank among the destination's records in
--   flight (0 leaves next), so the stream is endless without a counter

-- ============================================================================
-- Sizes, bounds and switches
-- ============================================================================

const
  LANES        : 2;
  BINS         : 2;
  WORDS        : 2;
  SLOTS        : 2;
  RING_MAX     : 2;
  STAGE        : 2;
  BLOCKS       : 2;
  FLUSH        : 1;
  W_STALL_MAX  : 1;
  INFLIGHT     : 7;
  QUEUE        : 4;

  -- Cycles that two or more bins may spill together while none of them is
  -- full, before the spill gating is taken to have failed.
  TOGETHER_MAX : 12;

  -- Settled rule switched off for a negative run:
  --   0 none, 1 spill gating, 2 write credit, 5 bin entry at spill_count 0
  BROKEN       : 0;

-- ============================================================================
-- Types and state
-- ============================================================================

type
  lane_t  : 0..LANES-1;
  bin_t   : 0..BINS-1;
  rank_t  : 0..INFLIGHT-1;
  slot_t  : 0..RING_MAX-1;
  span_t  : 0..RING_MAX;
  out_t   : 0..BINS;
  beat_n  : 1..SLOTS;
  q_t     : 0..QUEUE;

  word_t : record
    n         : 1..2;
    record_id : array[0..1] of rank_t;
  end;

  burst_t : record
    bin   : bin_t;
    start : slot_t;
    n     : beat_n;
    data  : array[0..SLOTS-1] of rank_t;
  end;

  bin_state_t : record
    inflight    : 0..INFLIGHT;

    -- allocator tables
    nwords      : 0..WORDS;
    reserved    : 0..WORDS;
    open        : boolean;
    spill_count : span_t;
    credits     : 0..STAGE;
    cap         : span_t;

    -- bin words
    words       : array[0..WORDS-1] of word_t;

    -- spill writer
    stage       : array[0..STAGE-1] of rank_t;
    held        : span_t;
    inflight_w  : span_t;
    idle        : 0..FLUSH;

    -- ring and refill reader
    ring        : array[slot_t] of rank_t;
    unread      : span_t;
    rd_pos      : slot_t;
  end;

var
  phase     : boolean;
  h_valid   : array[lane_t] of boolean;
  h_home    : array[lane_t] of bin_t;
  pointer   : array[out_t] of lane_t;
  bins      : array[bin_t] of bin_state_t;

  wq        : array[0..QUEUE-1] of burst_t;
  nwq       : q_t;
  w_wait    : 0..W_STALL_MAX;
  bq        : array[0..QUEUE-1] of burst_t;
  nbq       : q_t;

  -- refill blocks in issue order, data land in place
  rq        : array[0..BLOCKS-1] of burst_t;
  rq_landed : array[0..BLOCKS-1] of boolean;
  nrq       : 0..BLOCKS;

  together  : 0..TOGETHER_MAX;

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

function advance(b : bin_t; p : slot_t; k : span_t) : slot_t;
var q : 0..2*RING_MAX;
begin
  q := p;
  for i : 1..RING_MAX do
    if i <= k then
      q := q + 1;
      if q = bins[b].cap then q := 0; end;
      assert q < RING_MAX & (q < bins[b].cap | q = 0)
        "ring position beyond the ring end";
    end;
  end;
  return q;
end;

-- Request of a home bin: 0 none, 1 bin output, 2 spill output
function decide(b : bin_t) : 0..2;
begin
  if bins[b].spill_count = 0 & !full(b) then return 1; end;

  if bins[b].spill_count < bins[b].cap
     & (BROKEN = 2 | bins[b].credits > 0)
     & (BROKEN = 1 | full(b) | spilling_bins() < 2)
  then
    return 2;
  end;

  if BROKEN = 5 & (bins[b].open | occupancy(b) < WORDS) then return 1; end;
  return 0;
end;

function target(l : lane_t) : out_t;
var d : 0..2;
begin
  d := decide(h_home[l]);
  if d = 1 then return h_home[l]; end;
  return BINS;
end;

function requests(l : lane_t) : boolean;
begin
  return h_valid[l] & decide(h_home[l]) != 0;
end;

procedure shift_ranks(b : bin_t; n : 1..2);
begin
  for w := 0 to WORDS - 1 do
    if w < bins[b].nwords then
      for r := 0 to 1 do
        if r < bins[b].words[w].n then
          bins[b].words[w].record_id[r] := bins[b].words[w].record_id[r] - n;
        end;
      end;
    end;
  end;
  for s : 0..STAGE-1 do
    if !isundefined(bins[b].stage[s]) then
      bins[b].stage[s] := bins[b].stage[s] - n;
    end;
  end;
  for s : slot_t do
    if !isundefined(bins[b].ring[s]) then
      bins[b].ring[s] := bins[b].ring[s] - n;
    end;
  end;
  for k := 0 to QUEUE - 1 do
    if k < nwq then
      if wq[k].bin = b then
        for i := 0 to SLOTS - 1 do
          if i < wq[k].n then wq[k].data[i] := wq[k].data[i] - n; end;
        end;
      end;
    end;
    if k < nbq then
      if bq[k].bin = b then
        for i := 0 to SLOTS - 1 do
          if i < bq[k].n then bq[k].data[i] := bq[k].data[i] - n; end;
        end;
      end;
    end;
  end;
  for k := 0 to BLOCKS - 1 do
    if k < nrq then
      if rq[k].bin = b & rq_landed[k] then
        for i := 0 to SLOTS - 1 do
          if i < rq[k].n then rq[k].data[i] := rq[k].data[i] - n; end;
        end;
      end;
    end;
  end;
  bins[b].inflight := bins[b].inflight - n;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  undefine bins;
  undefine wq;
  undefine bq;
  undefine rq;
  undefine rq_landed;
  undefine h_home;
  phase := false;
  for l : lane_t do h_valid[l] := false; end;
  for o : out_t do pointer[o] := 0; end;
  for b : bin_t do
    bins[b].inflight    := 0;
    bins[b].nwords      := 0;
    bins[b].reserved    := 0;
    bins[b].open        := false;
    bins[b].spill_count := 0;
    bins[b].credits     := STAGE;
    bins[b].cap         := RING_MAX;
    bins[b].held        := 0;
    bins[b].inflight_w  := 0;
    bins[b].idle        := 0;
    bins[b].unread      := 0;
    bins[b].rd_pos      := 0;
  end;
  nwq      := 0;
  w_wait   := 0;
  nbq      := 0;
  nrq      := 0;
  together := 0;
end;

-- ============================================================================
-- One clk_core edge
-- ============================================================================

ruleset offer0 : boolean; offer1 : boolean;
        ready0 : boolean; ready1 : boolean;
        wready : boolean do

rule "clk_core edge" true
==>
var granted     : array[lane_t] of boolean;
    winner      : array[out_t] of 0..LANES;
    spill_bin   : 0..BINS;
    refill_bin  : 0..BINS;
    refill_n    : 0..SLOTS;
    release     : array[bin_t] of boolean;
    read_ok     : array[bin_t] of boolean;
    start       : slot_t;
    burst       : burst_t;
    rank        : rank_t;
    lane        : lane_t;
    reader      : 0..BINS;
    waiting     : 0..BLOCKS;
    leaving     : 1..2;
    offer       : array[lane_t] of boolean;
    ready       : array[bin_t] of boolean;
begin
  offer[0] := offer0;
  offer[1] := offer1;
  ready[0] := ready0;
  ready[1] := ready1;

  -- Decisions on the state before the edge
  for o : out_t do
    winner[o] := LANES;
    for i := 0 to LANES - 1 do
      lane := (pointer[o] + i) % LANES;
      if winner[o] = LANES & requests(lane) then
        if target(lane) = o then winner[o] := lane; end;
      end;
    end;
  end;
  for l : lane_t do granted[l] := false; end;

  spill_bin := BINS;
  if winner[BINS] != LANES then spill_bin := h_home[winner[BINS]]; end;

  for b : bin_t do
    release[b] := bins[b].held > 0
      & (bins[b].idle = FLUSH
         | (advance(b, bins[b].rd_pos,
                    bins[b].unread + bins[b].inflight_w) % SLOTS)
           + bins[b].held >= SLOTS);
    read_ok[b] := phase
      & ready[b]
      & bins[b].nwords > 0
      & !(bins[b].open & bins[b].nwords = 1);
  end;

  refill_bin := BINS;
  refill_n := 0;
  if !phase & nrq > 0 then
    if rq_landed[0] then
      refill_bin := rq[0].bin;
      refill_n := rq[0].n;
    end;
  end;

  reader := BINS;
  for b : bin_t do
    if reader = BINS & bins[b].unread > 0 & nrq < BLOCKS
       & occupancy(b) < WORDS then
      reader := b;
    end;
  end;

  -- Bin grants and pairing
  for b : bin_t do
    if winner[b] != LANES then
      granted[winner[b]] := true;
      pointer[b] := (winner[b] + 1) % LANES;
      rank := bins[b].inflight;
      bins[b].inflight := bins[b].inflight + 1;
      if bins[b].open then
        bins[b].words[bins[b].nwords - 1].n := 2;
        bins[b].words[bins[b].nwords - 1].record_id[1] := rank;
        bins[b].open := false;
      else
        assert occupancy(b) < WORDS "grant to a bin without a free word";
        bins[b].words[bins[b].nwords].n := 1;
        bins[b].words[bins[b].nwords].record_id[0] := rank;
        bins[b].nwords := bins[b].nwords + 1;
        bins[b].open := true;
      end;
    else
      bins[b].open := false;
    end;
  end;

  -- Spill grant into write staging
  if spill_bin != BINS then
    granted[winner[BINS]] := true;
    pointer[BINS] := (winner[BINS] + 1) % LANES;
    alias sb : bins[spill_bin] do
      start := advance(spill_bin, sb.rd_pos,
                       sb.unread + sb.inflight_w + sb.held);
      assert isundefined(sb.stage[start % STAGE])
        "spill record for a busy write staging slot";
      sb.stage[start % STAGE] := sb.inflight;
      sb.inflight := sb.inflight + 1;
      sb.held := sb.held + 1;
      sb.spill_count := sb.spill_count + 1;
      sb.idle := 0;
      if BROKEN != 2 then
        sb.credits := sb.credits - 1;
      end;
    end;
  end;
  for b : bin_t do
    if b != spill_bin & bins[b].held > 0 & bins[b].idle < FLUSH then
      bins[b].idle := bins[b].idle + 1;
    end;
  end;

  -- Burst release, at most one per bin
  for b : bin_t do
    if release[b] then
      start := advance(b, bins[b].rd_pos, bins[b].unread + bins[b].inflight_w);
      burst.bin := b;
      burst.start := start;
      burst.n := smaller(bins[b].held, SLOTS - start % SLOTS);
      assert start + burst.n <= bins[b].cap "burst beyond the ring end";
      for i := 0 to SLOTS - 1 do
        if i < burst.n then
          burst.data[i] := bins[b].stage[(start + i) % STAGE];
        else
          undefine burst.data[i];
        end;
      end;
      assert nwq < QUEUE "W queue of the model overflows";
      wq[nwq] := burst;
      nwq := nwq + 1;
      bins[b].held := bins[b].held - burst.n;
      bins[b].inflight_w := bins[b].inflight_w + burst.n;
      bins[b].idle := 0;
    end;
  end;

  -- W beat accepted, credit returned at the same edge
  if nwq > 0 & (wready | w_wait = W_STALL_MAX) then
    burst := wq[0];
    for i := 0 to SLOTS - 1 do
      if i < burst.n then
        undefine bins[burst.bin].stage[(burst.start + i) % STAGE];
      end;
    end;
    if BROKEN != 2 then
      bins[burst.bin].credits := bins[burst.bin].credits + burst.n;
    end;
    for k := 1 to QUEUE - 1 do
      if k < nwq then wq[k - 1] := wq[k]; end;
    end;
    nwq := nwq - 1;
    undefine wq[nwq];
    assert nbq < QUEUE "B queue of the model overflows";
    bq[nbq] := burst;
    nbq := nbq + 1;
    w_wait := 0;
  elsif nwq > 0 then
    w_wait := w_wait + 1;
  end;

  -- B response moves the acknowledged position
  if nbq > 0 then
    burst := bq[0];
    for i := 0 to SLOTS - 1 do
      if i < burst.n then
        bins[burst.bin].ring[burst.start + i] := burst.data[i];
      end;
    end;
    bins[burst.bin].inflight_w := bins[burst.bin].inflight_w - burst.n;
    bins[burst.bin].unread := bins[burst.bin].unread + burst.n;
    for k := 1 to QUEUE - 1 do
      if k < nbq then bq[k - 1] := bq[k]; end;
    end;
    nbq := nbq - 1;
    undefine bq[nbq];
  end;

  -- R data of the oldest outstanding block
  waiting := nrq;
  for k := BLOCKS - 1 to 0 by -1 do
    if k < nrq & !rq_landed[k] then waiting := k; end;
  end;
  if waiting < nrq then
    alias blk : rq[waiting] do
      for i := 0 to SLOTS - 1 do
        if i < blk.n then
          blk.data[i] := bins[blk.bin].ring[blk.start + i];
          undefine bins[blk.bin].ring[blk.start + i];
        end;
      end;
    end;
    rq_landed[waiting] := true;
  end;

  -- Refill word into its reserved bin word, write slots only
  if refill_bin != BINS then
    alias rb : bins[refill_bin] do
      assert rb.reserved > 0 "refill word without a reserved bin word";
      rb.reserved := rb.reserved - 1;
      rb.words[rb.nwords].n := refill_n;
      for i := 0 to 1 do
        if i < refill_n then
          rb.words[rb.nwords].record_id[i] := rq[0].data[i];
        end;
      end;
      rb.nwords := rb.nwords + 1;
      rb.spill_count := rb.spill_count - refill_n;
    end;
    for k := 1 to BLOCKS - 1 do
      if k < nrq then
        rq[k - 1] := rq[k];
        rq_landed[k - 1] := rq_landed[k];
      end;
    end;
    nrq := nrq - 1;
    undefine rq[nrq];
    undefine rq_landed[nrq];
  end;

  -- Read burst with its bin word reserved first
  if reader != BINS then
    alias rd : bins[reader] do
      burst.bin := reader;
      burst.start := rd.rd_pos;
      burst.n := smaller(rd.unread, SLOTS - rd.rd_pos % SLOTS);
      for i := 0 to SLOTS - 1 do undefine burst.data[i]; end;
      rq[nrq] := burst;
      rq_landed[nrq] := false;
      nrq := nrq + 1;
      rd.rd_pos := advance(reader, rd.rd_pos, burst.n);
      rd.unread := rd.unread - burst.n;
      rd.reserved := rd.reserved + 1;
    end;
  end;

  -- Egress reads a closed word on a read slot
  for b : bin_t do
    if read_ok[b] then
      for r := 0 to 1 do
        if r < bins[b].words[0].n then
          assert bins[b].words[0].record_id[r] = r
            "record leaves out of grant order";
        end;
      end;
      leaving := bins[b].words[0].n;
      for w := 1 to WORDS - 1 do
        if w < bins[b].nwords then bins[b].words[w - 1] := bins[b].words[w]; end;
      end;
      bins[b].nwords := bins[b].nwords - 1;
      undefine bins[b].words[bins[b].nwords];
      shift_ranks(b, leaving);
    end;
  end;

  -- H registers
  for l : lane_t do
    if granted[l] | !h_valid[l] then
      if offer[l] then
        h_valid[l] := true;
        h_home[l] := l;
      else
        h_valid[l] := false;
        undefine h_home[l];
      end;
    end;
  end;

  -- Spill gating watchdog
  if spilling_bins() >= 2
     & forall b : bin_t do bins[b].spill_count = 0 | !full(b) end then
    assert together < TOGETHER_MAX "bins that spill together stay in spill state";
    together := together + 1;
  else
    together := 0;
  end;

  phase := !phase;
end;

end;

-- ============================================================================
-- Checks
-- ============================================================================

function places(b : bin_t; id : rank_t) : 0..3*INFLIGHT;
var n : 0..3*INFLIGHT;
begin
  n := 0;
  for w := 0 to WORDS - 1 do
    if w < bins[b].nwords then
      for r := 0 to 1 do
        if r < bins[b].words[w].n then
          if bins[b].words[w].record_id[r] = id then n := n + 1; end;
        end;
      end;
    end;
  end;
  for s := 0 to STAGE - 1 do
    if !isundefined(bins[b].stage[s]) then
      if bins[b].stage[s] = id then n := n + 1; end;
    end;
  end;
  for k := 0 to QUEUE - 1 do
    if k < nbq then
      if bq[k].bin = b then
        for i := 0 to SLOTS - 1 do
          if i < bq[k].n then
            if bq[k].data[i] = id then n := n + 1; end;
          end;
        end;
      end;
    end;
  end;
  for s : slot_t do
    if !isundefined(bins[b].ring[s]) then
      if bins[b].ring[s] = id then n := n + 1; end;
    end;
  end;
  for k := 0 to BLOCKS - 1 do
    if k < nrq then
      if rq[k].bin = b & rq_landed[k] then
        for i := 0 to SLOTS - 1 do
          if i < rq[k].n then
            if rq[k].data[i] = id then n := n + 1; end;
          end;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "every record in flight is in exactly one place"
  forall b : bin_t do
    forall id : rank_t do
      id >= bins[b].inflight | places(b, id) = 1
    end
  end;

invariant "bin words within capacity"
  forall b : bin_t do
    occupancy(b) <= WORDS
  end;
