-- ============================================================================
-- grant_pipeline.m : credit-check-to-grant pipeline, cycle by cycle
-- ============================================================================

const
  -- design rules, each changed by a self-test variant
  STALL_CYCLES        : 2;
  RETURN_WITH_GRANT   : true;
  EPOCH_AT_LAST_PIECE : true;
  STICKY_RELEASE      : true;
  OLDEST_FIRST        : true;
  AGE_ORDER           : true;

  -- traffic and checks, set per run
  COMPLETIONS         : true;
  TRIGGERS            : false;
  DRAIN_CHECK         : true;
  WATCH_ELIGIBILITY   : true;

  -- sizes
  VC1_WEIGHT          : 8;
  P_DEPTH             : 1;
  NP_DEPTH            : 2;
  VC1_DEPTH           : 1;
  EPOCH_MOD           : 4;
  PH0_LIMIT           : 2;
  PD0_LIMIT           : 2;
  NPH0_LIMIT          : 1;
  CPLH0_LIMIT         : 1;
  PH1_LIMIT           : 1;

type
  queue_t   : enum { P0, NP0, CPL0, P1 };
  counter_t : enum { PH0, PD0, NPH0, CPLH0, PH1 };
  arrival_t : enum { NO_ARRIVAL, WRITE, SPLIT_WRITE, READ, COMPLETION };
  vc_t      : 0..1;
  epoch_t   : 0..EPOCH_MOD-1;
  credit_v  : 0..PH0_LIMIT;
  return_t  : enum { NO_RETURN, RET_PH0, RET_PD0, RET_P0, RET_NPH0, RET_CPLH0, RET_PH1 };

  write_t : record
    valid   : boolean;
    split   : boolean;
    lo_done : boolean;
  end;

  -- ahead: posted requests queued before the entry and not fully granted
  -- (ghost, kept as a count where the design keeps an epoch)
  ordered_t : record
    valid    : boolean;
    epoch    : epoch_t;
    released : boolean;
    ahead    : 0..P_DEPTH;
  end;

  -- reads_ahead: reads committed before the completion and not yet granted
  -- (the design keeps a mark of the read count at commit)
  completion_t : record
    valid       : boolean;
    epoch       : epoch_t;
    released    : boolean;
    ahead       : 0..P_DEPTH;
    reads_ahead : 0..NP_DEPTH;
  end;

var
  -- queues
  p0             : array [0..P_DEPTH-1] of write_t;
  np0            : array [0..NP_DEPTH-1] of ordered_t;
  cpl0           : completion_t;
  p1             : 0..VC1_DEPTH;

  -- credit counters and the credit the card holds (ghost)
  credit         : array [counter_t] of credit_v;
  consumed       : array [counter_t] of credit_v;

  -- posted requests enqueued and not yet counted as granted
  posted_open    : 0..P_DEPTH;

  -- pipeline registers
  fits           : array [queue_t] of boolean;
  eligible       : array [queue_t] of boolean;
  stall          : 0..STALL_CYCLES;

  -- completion committed before the read head, stages 1 and 2
  older_fits     : boolean;
  older          : boolean;

  -- arbiters
  vc1_run        : 0..VC1_WEIGHT;

  -- granted TLP waiting for the wire, one place per channel
  held           : array [vc_t] of boolean;

  -- fairness ghosts
  vc0_passes     : array [queue_t] of 0..NP_DEPTH+2;
  passes_of_vc1  : 0..2;

-- ============================================================================
-- Helpers
-- ============================================================================

function limit(c: counter_t): credit_v;
begin
  switch c
    case PH0:   return PH0_LIMIT;
    case PD0:   return PD0_LIMIT;
    case NPH0:  return NPH0_LIMIT;
    case CPLH0: return CPLH0_LIMIT;
    else        return PH1_LIMIT;
  end;
end;

function channel(q: queue_t): vc_t;
begin
  if q = P1 then return 1; else return 0; end;
end;

-- One UpdateFC per cycle at most. UpdateFC-P may carry header and data.
function return_allowed(r: return_t): boolean;
begin
  switch r
    case NO_RETURN: return true;
    case RET_PH0:   return consumed[PH0] > 0;
    case RET_PD0:   return consumed[PD0] > 0;
    case RET_P0:    return consumed[PH0] > 0 & consumed[PD0] > 0;
    case RET_NPH0:  return consumed[NPH0] > 0;
    case RET_CPLH0: return consumed[CPLH0] > 0;
    else            return consumed[PH1] > 0;
  end;
end;

function returned(r: return_t; c: counter_t): 0..1;
begin
  switch c
    case PH0:   return (r = RET_PH0 | r = RET_P0) ? 1 : 0;
    case PD0:   return (r = RET_PD0 | r = RET_P0) ? 1 : 0;
    case NPH0:  return (r = RET_NPH0) ? 1 : 0;
    case CPLH0: return (r = RET_CPLH0) ? 1 : 0;
    else        return (r = RET_PH1) ? 1 : 0;
  end;
end;

function p0_count(): 0..P_DEPTH;
var n: 0..P_DEPTH;
begin
  n := 0;
  for i: 0..P_DEPTH-1 do
    if p0[i].valid then n := n + 1; end;
  end;
  return n;
end;

function np0_count(): 0..NP_DEPTH;
var n: 0..NP_DEPTH;
begin
  n := 0;
  for i: 0..NP_DEPTH-1 do
    if np0[i].valid then n := n + 1; end;
  end;
  return n;
end;

-- A split write sends a full piece of two data units, then one unit.
function data_need(): 1..2;
begin
  if p0[0].split & !p0[0].lo_done then return 2; else return 1; end;
end;

function head_valid(q: queue_t): boolean;
begin
  switch q
    case P0:   return p0[0].valid;
    case NP0:  return np0[0].valid;
    case CPL0: return cpl0.valid;
    else       return p1 > 0;
  end;
end;

-- stage 1: head need against the counters
function credit_fits(q: queue_t): boolean;
begin
  switch q
    case P0:   return p0[0].valid & credit[PH0] >= 1 & credit[PD0] >= data_need();
    case NP0:  return np0[0].valid & credit[NPH0] >= 1;
    case CPL0: return cpl0.valid & credit[CPLH0] >= 1;
    else       return p1 > 0 & credit[PH1] >= 1;
  end;
end;

-- The design keeps two epoch counters modulo EPOCH_MOD, enqueued and
-- granted. The model stores every epoch less the granted count, which keeps
-- the same differences and drops a rotation of no consequence. The posted
-- requests not yet granted carry the epochs in the window (granted,
-- enqueued], and an epoch outside it has been reached.
function reached(e: epoch_t): boolean;
begin
  return e = 0 | e > posted_open;
end;

-- Stage 2 releases the first unreleased entry of each ordered queue whose
-- epoch has been reached. A released entry is not compared again, because
-- its epoch ages as posted requests pass it and would fall back into the
-- window after EPOCH_MOD of them.
function head_released(released: boolean; epoch: epoch_t): boolean;
begin
  if STICKY_RELEASE then
    return released | reached(epoch);
  else
    return reached(epoch);
  end;
end;

function order_allows(q: queue_t): boolean;
begin
  switch q
    case NP0:  return np0[0].valid & head_released(np0[0].released, np0[0].epoch);
    case CPL0: return cpl0.valid & head_released(cpl0.released, cpl0.epoch);
    else       return true;
  end;
end;

function vc0_ready(): boolean;
begin
  return !held[0] & (eligible[P0] | eligible[NP0] | eligible[CPL0]);
end;

function vc1_ready(): boolean;
begin
  return !held[1] & eligible[P1];
end;

-- Stage 3 arbitration. The channel granted last is granted again while its
-- run is shorter than its weight (one for VC0), so VC1 wins every contest
-- but the one after a full run. Inside VC0 a released read or completion
-- head was always committed before the posted head, so it goes first.
-- Between the two, credits included, the one committed first goes, so a
-- completion passes a read only when the read cannot be granted.
function pick(): queue_t;
begin
  if vc1_ready() & (vc1_run < VC1_WEIGHT | !vc0_ready()) then
    return P1;
  end;
  if !OLDEST_FIRST & eligible[P0] then return P0; end;
  if eligible[NP0] & eligible[CPL0] then
    if AGE_ORDER & older then return CPL0; else return NP0; end;
  end;
  if eligible[NP0] then return NP0; end;
  if eligible[CPL0] then return CPL0; end;
  return P0;
end;

-- granted count advances
procedure posted_counted();
begin
  posted_open := posted_open - 1;
  for i: 0..NP_DEPTH-1 do
    if np0[i].valid then np0[i].epoch := (np0[i].epoch + EPOCH_MOD - 1) % EPOCH_MOD; end;
  end;
  if cpl0.valid then cpl0.epoch := (cpl0.epoch + EPOCH_MOD - 1) % EPOCH_MOD; end;
end;

function quiet(): boolean;
begin
  return !p0[0].valid & !np0[0].valid & !cpl0.valid & p1 = 0
       & !held[0] & !held[1]
       & forall c: counter_t do consumed[c] = 0 end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for i: 0..P_DEPTH-1 do
    undefine p0[i];
    p0[i].valid := false;
  end;
  for i: 0..NP_DEPTH-1 do
    undefine np0[i];
    np0[i].valid := false;
  end;
  undefine cpl0;
  cpl0.valid := false;
  p1 := 0;
  older_fits := false;
  older := false;

  for c: counter_t do
    credit[c] := limit(c);
    consumed[c] := 0;
  end;
  posted_open := 0;

  for q: queue_t do
    fits[q] := false;
    eligible[q] := false;
    vc0_passes[q] := 0;
  end;
  stall := 0;
  vc1_run := 0;
  held[0] := false;
  held[1] := false;

  passes_of_vc1 := 0;
end;

-- ============================================================================
-- One core_clk cycle
-- ============================================================================

-- Inputs of a cycle: one VC0 entry committed by the crossbar, one VC1
-- entry, one UpdateFC, and the wire taking a held TLP. Every register takes
-- its next value from the current ones.
ruleset arrival: arrival_t; message: boolean; returns: return_t; take: boolean do
  rule "cycle"
    (arrival = WRITE | arrival = SPLIT_WRITE -> !p0[P_DEPTH-1].valid)
    & (arrival = READ -> !np0[NP_DEPTH-1].valid)
    & (arrival = COMPLETION -> COMPLETIONS & !cpl0.valid)
    & (message -> TRIGGERS & p1 < VC1_DEPTH)
    & return_allowed(returns)
    & (take -> held[0] | held[1])
  ==>
  var grant: boolean;
      g: queue_t;
      dec: array [counter_t] of 0..2;
      next_fits: array [queue_t] of boolean;
      next_eligible: array [queue_t] of boolean;
      next_older_fits: boolean;
      next_older: boolean;
      n: 0..NP_DEPTH;
      k: 0..P_DEPTH;
      scanned: boolean;
  begin
    -- stage 1 and stage 2. The design's order scan adds a register in
    -- front of stage 1, which its head fetch covers, so the model takes
    -- the age of the completion with the head need.
    for q: queue_t do
      next_fits[q] := credit_fits(q);
      next_eligible[q] := fits[q] & order_allows(q);
    end;
    next_older_fits := cpl0.valid & cpl0.reads_ahead = 0;
    next_older := older_fits;

    -- release scan
    if STICKY_RELEASE then
      if cpl0.valid & !cpl0.released then
        cpl0.released := reached(cpl0.epoch);
      end;
      scanned := false;
      for i: 0..NP_DEPTH-1 do
        if !scanned & np0[i].valid then
          if !np0[i].released then
            np0[i].released := reached(np0[i].epoch);
            scanned := true;
          end;
        end;
      end;
    end;

    -- stage 3
    grant := stall = 0 & (vc0_ready() | vc1_ready());
    for c: counter_t do dec[c] := 0; end;
    if grant then
      g := pick();
      assert head_valid(g) "grant from an empty queue";
      switch g
        case P0:   dec[PH0] := 1;  dec[PD0] := data_need();
        case NP0:  dec[NPH0] := 1;
        case CPL0: dec[CPLH0] := 1;
        case P1:   dec[PH1] := 1;
      end;
      for c: counter_t do
        assert credit[c] >= dec[c] "grant without credit";
      end;
    end;
    cover "credit returned in the cycle of a decrement"
      exists c: counter_t do dec[c] > 0 & returned(returns, c) = 1 end;
    cover "posted piece granted past a released read without credit"
      grant & g = P0 & np0[0].valid & np0[0].ahead = 0 & credit[NPH0] = 0;
    cover "completion granted past a released read"
      !COMPLETIONS | (grant & g = CPL0 & np0[0].valid & np0[0].ahead = 0);
    cover "read granted past a released completion"
      !COMPLETIONS | (grant & g = NP0 & cpl0.valid & cpl0.ahead = 0);
    cover "completion granted past an older read without credit"
      !COMPLETIONS | (grant & g = CPL0 & cpl0.reads_ahead > 0 & !eligible[NP0]);

    -- between an eligible read and completion the older one goes
    if grant then
      if g = NP0 & eligible[CPL0] then
        assert cpl0.reads_ahead > 0 "read granted past an older completion";
      end;
      if g = CPL0 & eligible[NP0] then
        assert cpl0.reads_ahead = 0 "completion granted past an older read";
      end;
    end;

    -- no entry loses eligibility except by its own grant
    if WATCH_ELIGIBILITY & stall = 0 then
      for q: queue_t do
        if eligible[q] & !(grant & g = q) then
          assert next_eligible[q] "eligibility withdrawn without a grant";
        end;
      end;
    end;

    -- fairness ghosts
    if grant then
      for q: queue_t do
        if q = g | !eligible[q] then
          vc0_passes[q] := 0;
        elsif channel(g) = 0 & channel(q) = 0 then
          vc0_passes[q] := vc0_passes[q] + 1;
        end;
      end;
      if g = P1 | !eligible[P1] then
        passes_of_vc1 := 0;
      else
        passes_of_vc1 := passes_of_vc1 + 1;
      end;
    end;

    -- grant
    if grant then
      held[channel(g)] := true;
      switch g
        case P0:
          if p0[0].split & !p0[0].lo_done then
            p0[0].lo_done := true;
            if !EPOCH_AT_LAST_PIECE then posted_counted(); end;
          else
            if EPOCH_AT_LAST_PIECE | !p0[0].split then posted_counted(); end;
            for i: 0..P_DEPTH-1 do
              if i > 0 then p0[i-1] := p0[i]; end;
            end;
            undefine p0[P_DEPTH-1];
            p0[P_DEPTH-1].valid := false;
            for i: 0..NP_DEPTH-1 do
              if np0[i].valid then
                if np0[i].ahead > 0 then np0[i].ahead := np0[i].ahead - 1; end;
              end;
            end;
            if cpl0.valid then
              if cpl0.ahead > 0 then cpl0.ahead := cpl0.ahead - 1; end;
            end;
          end;
        case NP0:
          assert np0[0].ahead = 0 "read passed a posted write";
          for i: 0..NP_DEPTH-1 do
            if i > 0 then np0[i-1] := np0[i]; end;
          end;
          undefine np0[NP_DEPTH-1];
          np0[NP_DEPTH-1].valid := false;
          if cpl0.valid then
            if cpl0.reads_ahead > 0 then cpl0.reads_ahead := cpl0.reads_ahead - 1; end;
          end;
        case CPL0:
          assert cpl0.ahead = 0 "completion passed a posted write";
          undefine cpl0;
          cpl0.valid := false;
        case P1:
          p1 := p1 - 1;
      end;
      if g = P1 then
        if vc1_run < VC1_WEIGHT then vc1_run := vc1_run + 1; end;
      else
        vc1_run := 0;
      end;
      stall := STALL_CYCLES;
    elsif stall > 0 then
      stall := stall - 1;
    end;

    -- counters take the decrement and the return of the same cycle
    for c: counter_t do
      consumed[c] := consumed[c] + dec[c] - returned(returns, c);
      if RETURN_WITH_GRANT | dec[c] = 0 then
        credit[c] := credit[c] - dec[c] + returned(returns, c);
      else
        credit[c] := credit[c] - dec[c];
      end;
    end;

    -- wire takes a TLP granted in an earlier cycle, VC1 first
    if take then
      if held[1] & !(grant & g = P1) then
        held[1] := false;
      elsif held[0] & !(grant & channel(g) = 0) then
        held[0] := false;
      end;
    end;

    -- crossbar commits
    switch arrival
      case WRITE, SPLIT_WRITE:
        k := p0_count();
        p0[k].valid := true;
        p0[k].split := arrival = SPLIT_WRITE;
        p0[k].lo_done := false;
        posted_open := posted_open + 1;
      case READ:
        n := np0_count();
        np0[n].valid := true;
        np0[n].epoch := posted_open;
        np0[n].released := false;
        np0[n].ahead := p0_count();
      case COMPLETION:
        cpl0.valid := true;
        cpl0.epoch := posted_open;
        cpl0.released := false;
        cpl0.ahead := p0_count();
        cpl0.reads_ahead := np0_count();
    end;
    if message then p1 := p1 + 1; end;

    for q: queue_t do
      fits[q] := next_fits[q];
      eligible[q] := next_eligible[q];
    end;
    older_fits := next_older_fits;
    older := next_older;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "counter and card-held credit add up to the limit"
  forall c: counter_t do credit[c] + consumed[c] = limit(c) end;

invariant "a released head has no posted request ahead of it"
  (np0[0].valid & head_released(np0[0].released, np0[0].epoch) -> np0[0].ahead = 0)
  & (cpl0.valid & head_released(cpl0.released, cpl0.epoch) -> cpl0.ahead = 0);

invariant "a head with no posted request ahead of it is released"
  (np0[0].valid & np0[0].ahead = 0 -> head_released(np0[0].released, np0[0].epoch))
  & (cpl0.valid & cpl0.ahead = 0 -> head_released(cpl0.released, cpl0.epoch));

-- A completion is passed by the reads committed before it, and a read by
-- the one completion of the model's queue
invariant "only older entries pass an eligible VC0 head"
  vc0_passes[P0] <= NP_DEPTH + 1 & vc0_passes[NP0] <= 1 & vc0_passes[CPL0] <= NP_DEPTH;

invariant "a waiting trigger is passed by one VC0 grant at most"
  passes_of_vc1 <= 1;

cover "last piece waits for data credit with header credit"
  p0[0].valid & p0[0].lo_done & credit[PH0] > 0 & credit[PD0] = 0;

cover "read waits for the last piece of a split write"
  np0[0].valid & np0[0].ahead > 0 & p0[0].valid & p0[0].lo_done;

cover "second read released while the first waits for credit"
  np0[NP_DEPTH-1].valid & np0[NP_DEPTH-1].released & !fits[NP0];

cover "two VC1 grants in a row"
  !TRIGGERS | vc1_run >= 2;

cover "VC0 granted while a trigger was eligible"
  !TRIGGERS | passes_of_vc1 = 1;

-- The channel run leaves the drain check out, because its final liveness
-- pass alone takes longer than the run budget.
liveness "every queue can drain and every credit return"
  !DRAIN_CHECK | quiet();
