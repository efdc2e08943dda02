-- ============================================================================
-- link_protocol.m : transaction and link layer message model
-- ============================================================================

const
  -- design rules, each changed by a self-test variant
  EPOCH_AT_LAST_PIECE  : true;
  VC1_CREDIT_AT_EGRESS : true;
  SLOT_PER_CHANNEL     : true;
  VC1_FIRST            : true;
  CARD_FLUSH_ON_DOWN   : true;
  RX_FLUSH_ON_DOWN     : true;
  DEAD_ENTRIES         : true;
  VC1_INITFC_WAITS     : true;
  UNMATCHED_DROPPED    : false;
  PASS_BLOCKED_READ    : true;
  OLDEST_READY_FIRST   : true;
  INPUT_CLASSES_APART  : true;
  INPUT_POSTED_FIRST   : true;
  DEAD_TAG_WAITS       : true;

  -- traffic and faults, set per run
  WRITES               : true;
  READS                : true;
  CARD_READS           : true;
  SLOT_TRIGGERS        : true;
  HOST_TRIGGERS        : false;
  LOSSY                : true;
  LINK_DOWN            : false;
  REQUESTER_DOWN       : false;
  TWO_SLOTS            : false;

  -- sizes
  PH_LIMIT             : 2;
  PD_LIMIT             : 1;
  NPH_LIMIT            : 1;
  CPLH_LIMIT           : 1;
  VC1H_LIMIT           : 1;
  WINDOW0              : 2;
  WINDOW1              : 1;
  WIRE_DEPTH           : 1;
  DLLP_DEPTH           : 1;
  VC1_DEPTH            : 3;
  MAX_BEFORE           : 3;
  TWO_SLOT_TAGS        : 4;
  TWO_SLOT_IN_DEPTH    : 2;
  TWO_SLOT_NP_DEPTH    : 2;

type
  vc_t     : 0..1;
  seq_t    : 0..2*WINDOW0-1;
  label_t  : 0..2;
  piece_t  : 0..1;
  count_t  : 0..PH_LIMIT;
  before_t : 0..MAX_BEFORE;
  kind_t   : enum { WR_LO, WR_HI, RD, CPL, MSG };
  source_t : enum { SLOT_A, HOST };
  credit_t : enum { PH, PD, NPH, CPLH, VC1H };
  due_t    : enum { NONE, ACK, NAK };
  rename_t : enum { NEW_WRITE, UNDO_WRITE, NEW_READ, NEW_SLOT_MSG, NEW_HOST_MSG };
  side_t   : 0..1;
  tag_t    : 0..TWO_SLOT_TAGS-1;

  -- before: posted requests enqueued ahead of a read or completion at the
  -- egress and not yet delivered to the card (ghost)
  tlp_t : record
    kind   : kind_t;
    label  : label_t;
    before : before_t;
    toggle : boolean;
    source : source_t;
  end;

  frame_t : record
    tlp : tlp_t;
    vc  : vc_t;
    seq : seq_t;
  end;

  dllp_t : record
    nak : boolean;
    vc  : vc_t;
    seq : seq_t;
  end;

  entry_t : record
    valid  : boolean;
    wait   : 0..1;
    before : before_t;
    toggle : boolean;
    dead   : boolean;
  end;

  cpl_t : record
    valid  : boolean;
    piece  : piece_t;
    label  : label_t;
    toggle : boolean;
  end;

  read_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  -- card completion engine: 0 live, 1 kept across a link down (variant)
  output_t : record
    valid  : boolean;
    data   : array [piece_t] of label_t;
    toggle : boolean;
    sent   : piece_t;
  end;

var
  up           : boolean;
  a_up         : boolean;

  -- requester behind slot A
  known        : boolean;
  rd_busy      : boolean;
  rd_expect    : label_t;
  rd_late      : boolean;
  rd_left      : array [piece_t] of boolean;
  trig_credit  : boolean;
  host_busy    : boolean;

  -- slot A receive queues
  in_p         : record valid: boolean; label: label_t; end;
  in_np        : record valid: boolean; toggle: boolean; behind_p: boolean; end;
  in_vc1       : record valid: boolean; toggle: boolean; end;

  -- egress transmit assembler
  eg_p         : record valid: boolean; label: label_t; lo_done: boolean; end;
  eg_np        : entry_t;
  eg_cpl       : entry_t;
  eg_vc1       : array [0..VC1_DEPTH-1] of tlp_t;
  eg_vc1_count : 0..VC1_DEPTH;
  credit       : array [credit_t] of count_t;
  vc1_returned : boolean;
  fwd          : record valid: boolean; toggle: boolean; dead: boolean; left: array [piece_t] of boolean; end;
  posted_open  : before_t;

  -- egress link layer
  held         : array [vc_t] of record valid: boolean; tlp: tlp_t; end;
  replay       : array [vc_t] of array [0..WINDOW0-1] of tlp_t;
  replay_count : array [vc_t] of 0..WINDOW0;
  replay_sent  : array [vc_t] of 0..WINDOW0;
  replaying    : array [vc_t] of boolean;

  -- link, both directions
  wire         : array [0..WIRE_DEPTH-1] of frame_t;
  wire_count   : 0..WIRE_DEPTH;
  dllp_wire    : array [0..DLLP_DEPTH-1] of dllp_t;
  dllp_count   : 0..DLLP_DEPTH;
  rx_cpl       : cpl_t;

  -- slot card
  expect_seq   : array [vc_t] of seq_t;
  nak_sent     : array [vc_t] of boolean;
  dllp_due     : array [vc_t] of due_t;
  memory       : array [piece_t] of label_t;
  card_label   : label_t;
  card_open    : boolean;
  card_out     : array [0..1] of output_t;
  card_read    : boolean;
  card_parity  : array [source_t] of boolean;

  -- two slots reading each other, side 0 slot A and side 1 slot B
  two          : array [side_t] of record
    tags       : array [tag_t] of boolean;
    in_np      : array [0..TWO_SLOT_IN_DEPTH-1] of read_t;
    in_count   : 0..TWO_SLOT_IN_DEPTH;
    in_cpl     : read_t;
    in_ahead   : 0..TWO_SLOT_IN_DEPTH;
    eg_np      : array [0..TWO_SLOT_NP_DEPTH-1] of read_t;
    eg_count   : 0..TWO_SLOT_NP_DEPTH;
    eg_cpl     : read_t;
    eg_ahead   : 0..TWO_SLOT_NP_DEPTH;
    nph        : 0..1;
    card       : read_t;
  end;

-- ============================================================================
-- Helpers
-- ============================================================================

function window(vc: vc_t): 0..WINDOW0;
begin
  if vc = 0 then return WINDOW0; else return WINDOW1; end;
end;

function seq_add(vc: vc_t; s: seq_t; n: 0..2*WINDOW0): seq_t;
begin
  return (s + n) % (2 * window(vc));
end;

function seq_diff(vc: vc_t; a: seq_t; b: seq_t): seq_t;
begin
  return (a + 2 * window(vc) - b) % (2 * window(vc));
end;

function limit(c: credit_t): count_t;
begin
  switch c
    case PH:   return PH_LIMIT;
    case PD:   return PD_LIMIT;
    case NPH:  return NPH_LIMIT;
    case CPLH: return CPLH_LIMIT;
    else       return VC1H_LIMIT;
  end;
end;

function sources(): 0..2;
begin
  return (SLOT_TRIGGERS ? 1 : 0) + (HOST_TRIGGERS ? 1 : 0);
end;

function next_label(l: label_t): label_t;
begin
  return (l + 1) % 3;
end;

function older(l: label_t): label_t;
begin
  return (l + 2) % 3;
end;

function relabel(l: label_t; r: rename_t): label_t;
begin
  if r = UNDO_WRITE then return next_label(l); else return older(l); end;
end;

function slot_free(vc: vc_t): boolean;
begin
  if SLOT_PER_CHANNEL then
    return !held[vc].valid;
  else
    return !held[0].valid & !held[1].valid;
  end;
end;

-- A trigger waits when it is granted, being replayed, or at the head of
-- the VC1 queue with a credit. The trigger budget allows no VC0 TLP, new or
-- replayed, to start on the wire while one waits.
function trigger_waiting(): boolean;
begin
  return held[1].valid | replaying[1] | (eg_vc1_count > 0 & credit[VC1H] > 0);
end;

-- posted requests at the egress not yet passed by the granted count
function posted_wait(): 0..1;
begin
  if eg_p.valid & (EPOCH_AT_LAST_PIECE | !eg_p.lo_done) then
    return 1;
  else
    return 0;
  end;
end;

function is_ordered(t: tlp_t): boolean;
begin
  return t.kind = RD | t.kind = CPL;
end;

function two_idle(s: side_t): boolean;
begin
  return two[s].in_count = 0 & !two[s].in_cpl.valid & two[s].eg_count = 0
       & !two[s].eg_cpl.valid & !two[s].card.valid & two[s].nph = 1
       & (forall t: tag_t do !two[s].tags[t] end);
end;

function quiet(): boolean;
begin
  return up & a_up & !rd_busy & !host_busy & trig_credit & !card_read
       & !in_p.valid & !in_np.valid & !in_vc1.valid
       & !eg_p.valid & !eg_np.valid & !eg_cpl.valid & eg_vc1_count = 0
       & !fwd.valid & !held[0].valid & !held[1].valid
       & replay_count[0] = 0 & replay_count[1] = 0
       & wire_count = 0 & dllp_count = 0 & !rx_cpl.valid
       & !card_out[0].valid & !card_out[1].valid
       & (forall c: credit_t do credit[c] = limit(c) end)
       & (forall s: side_t do two_idle(s) end);
end;

-- ============================================================================
-- Ghost bookkeeping
-- ============================================================================

procedure lower_before(var t: tlp_t);
begin
  if is_ordered(t) then
    if t.before > 0 then t.before := t.before - 1; end;
  end;
end;

-- last piece of a posted request reached the card
procedure posted_delivered();
begin
  assert posted_open > 0 "posted request delivered twice";
  posted_open := posted_open - 1;
  if eg_np.valid then
    if eg_np.before > 0 then eg_np.before := eg_np.before - 1; end;
  end;
  if eg_cpl.valid then
    if eg_cpl.before > 0 then eg_cpl.before := eg_cpl.before - 1; end;
  end;
  if held[0].valid then lower_before(held[0].tlp); end;
  for i: 0..WINDOW0-1 do
    if i < replay_count[0] then lower_before(replay[0][i]); end;
  end;
  for i: 0..WIRE_DEPTH-1 do
    if i < wire_count then
      if wire[i].vc = 0 then lower_before(wire[i].tlp); end;
    end;
  end;
end;

-- A write was discarded, so the data that later reads return is not
-- predicted until the requester writes again.
procedure writes_lost();
begin
  known := false;
  undefine rd_expect;
end;

procedure read_done();
begin
  rd_busy := false;
  undefine rd_expect;
  rd_late := false;
  for p: piece_t do rd_left[p] := false; end;
end;

procedure requester_abort(toggle: boolean);
begin
  if !rd_busy then error "abort completion with no read outstanding"; end;
  if !toggle then error "abort completion answers a newer read"; end;
  read_done();
end;

procedure requester_completion(c: cpl_t);
begin
  if !rd_busy then error "completion with no read outstanding"; end;
  if !c.toggle then error "old completion answers a new read"; end;
  if !rd_left[c.piece] then error "completion repeats returned bytes"; end;
  if !isundefined(rd_expect) then
    assert c.label = rd_expect | (rd_late & c.label = next_label(rd_expect))
      "read returned data older than the last write before it";
  end;
  rd_left[c.piece] := false;
  if !rd_left[0] & !rd_left[1] then read_done(); end;
end;

-- While slot A's link is down its credit is not returned. Training
-- advertises it again.
procedure release_source(s: source_t);
begin
  if s = SLOT_A then
    if a_up then
      assert !trig_credit "slot A VC1 credit returned twice";
      trig_credit := true;
    end;
  else
    assert host_busy "host VC1 place released twice";
    host_busy := false;
  end;
end;

procedure vc1_pop();
begin
  for i: 0..VC1_DEPTH-2 do eg_vc1[i] := eg_vc1[i+1]; end;
  undefine eg_vc1[VC1_DEPTH-1];
  eg_vc1_count := eg_vc1_count - 1;
end;

procedure vc1_push(s: source_t);
begin
  assert eg_vc1_count < VC1_DEPTH "VC1 egress queue overflow";
  eg_vc1[eg_vc1_count].kind := MSG;
  eg_vc1[eg_vc1_count].source := s;
  eg_vc1[eg_vc1_count].toggle := true;
  eg_vc1_count := eg_vc1_count + 1;
end;

procedure posted_granted();
begin
  if eg_np.valid then eg_np.wait := 0; end;
  if eg_cpl.valid then eg_cpl.wait := 0; end;
end;

-- VC0 credits go straight back to the arbiter. A later return only delays
-- grants that the nondeterministic arbiter may delay anyway. VC1 credit
-- takes its own UpdateFC step because the trigger rule reads it.
procedure give_credit(c: credit_t);
begin
  if c = VC1H then
    assert !vc1_returned "card returns more VC1 credit than it advertised";
    vc1_returned := true;
  else
    assert credit[c] < limit(c) "card returns more credit than it advertised";
    credit[c] := credit[c] + 1;
  end;
end;

procedure push_frame(t: tlp_t; vc: vc_t; s: seq_t);
begin
  wire[wire_count].tlp := t;
  wire[wire_count].vc := vc;
  wire[wire_count].seq := s;
  wire_count := wire_count + 1;
end;

procedure pop_frame();
begin
  for i: 0..WIRE_DEPTH-1 do
    if i > 0 then wire[i-1] := wire[i]; end;
  end;
  undefine wire[WIRE_DEPTH-1];
  wire_count := wire_count - 1;
end;

procedure pop_dllp();
begin
  for i: 0..DLLP_DEPTH-1 do
    if i > 0 then dllp_wire[i-1] := dllp_wire[i]; end;
  end;
  undefine dllp_wire[DLLP_DEPTH-1];
  dllp_count := dllp_count - 1;
end;

-- Labels and parities are renamed whenever a request is issued, so the
-- newest write is always label 0 and the newest read or message of a source
-- has parity true. Labels are only compared for equality and succession,
-- so the renaming folds states that differ by nothing else.
procedure rename_tlp(var t: tlp_t; r: rename_t);
begin
  switch r
    case NEW_WRITE, UNDO_WRITE:
      if t.kind = WR_LO | t.kind = WR_HI then t.label := relabel(t.label, r); end;
    case NEW_READ:
      if t.kind = RD then t.toggle := !t.toggle; end;
    case NEW_SLOT_MSG:
      if t.kind = MSG then
        if t.source = SLOT_A then t.toggle := !t.toggle; end;
      end;
    case NEW_HOST_MSG:
      if t.kind = MSG then
        if t.source = HOST then t.toggle := !t.toggle; end;
      end;
  end;
end;

procedure rename(r: rename_t);
begin
  for vc: vc_t do
    if held[vc].valid then rename_tlp(held[vc].tlp, r); end;
    for i: 0..WINDOW0-1 do
      if i < replay_count[vc] then rename_tlp(replay[vc][i], r); end;
    end;
  end;
  for i: 0..WIRE_DEPTH-1 do
    if i < wire_count then rename_tlp(wire[i].tlp, r); end;
  end;
  for i: 0..VC1_DEPTH-1 do
    if i < eg_vc1_count then rename_tlp(eg_vc1[i], r); end;
  end;

  switch r
    case NEW_WRITE, UNDO_WRITE:
      if in_p.valid then in_p.label := relabel(in_p.label, r); end;
      if eg_p.valid then eg_p.label := relabel(eg_p.label, r); end;
      if rx_cpl.valid then rx_cpl.label := relabel(rx_cpl.label, r); end;
      for p: piece_t do
        memory[p] := relabel(memory[p], r);
        for i: 0..1 do
          if card_out[i].valid then card_out[i].data[p] := relabel(card_out[i].data[p], r); end;
        end;
      end;
      if !isundefined(card_label) then card_label := relabel(card_label, r); end;
      if !isundefined(rd_expect) then rd_expect := relabel(rd_expect, r); end;
    case NEW_READ:
      if in_np.valid then in_np.toggle := !in_np.toggle; end;
      if eg_np.valid then eg_np.toggle := !eg_np.toggle; end;
      if fwd.valid then fwd.toggle := !fwd.toggle; end;
      if rx_cpl.valid then rx_cpl.toggle := !rx_cpl.toggle; end;
      for i: 0..1 do
        if card_out[i].valid then card_out[i].toggle := !card_out[i].toggle; end;
      end;
    case NEW_SLOT_MSG:
      if in_vc1.valid then in_vc1.toggle := !in_vc1.toggle; end;
      if !isundefined(card_parity[SLOT_A]) then card_parity[SLOT_A] := !card_parity[SLOT_A]; end;
    case NEW_HOST_MSG:
      if !isundefined(card_parity[HOST]) then card_parity[HOST] := !card_parity[HOST]; end;
  end;
end;

-- Sequence numbers are kept relative to the oldest unacknowledged TLP of
-- their space, so an Ack that purges n TLPs moves every number back by n.
-- Only differences of sequence numbers are compared, so this is exact.
procedure rotate(vc: vc_t; n: seq_t);
begin
  expect_seq[vc] := seq_diff(vc, expect_seq[vc], n);
  for i: 0..WIRE_DEPTH-1 do
    if i < wire_count then
      if wire[i].vc = vc then wire[i].seq := seq_diff(vc, wire[i].seq, n); end;
    end;
  end;
  for i: 0..DLLP_DEPTH-1 do
    if i < dllp_count then
      if dllp_wire[i].vc = vc then dllp_wire[i].seq := seq_diff(vc, dllp_wire[i].seq, n); end;
    end;
  end;
end;

-- ============================================================================
-- Card transaction layer
-- ============================================================================

-- The card executes a read as it arrives and returns the NPH credit when
-- the last completion piece has left.
procedure card_accept(t: tlp_t; vc: vc_t);
begin
  if vc = 1 then
    if t.kind != MSG then error "VC1 carries a request other than a message"; end;
    if !isundefined(card_parity[t.source]) then
      assert t.toggle != card_parity[t.source] "VC1 message lost or repeated";
    end;
    card_parity[t.source] := t.toggle;
    give_credit(VC1H);
    return;
  end;

  switch t.kind
    case WR_LO:
      if card_open then error "write started before the previous one ended"; end;
      if !isundefined(card_label) then
        assert t.label = next_label(card_label) "posted write lost or repeated";
      end;
      card_label := t.label;
      card_open := true;
      memory[0] := t.label;
      give_credit(PH);
      give_credit(PD);

    case WR_HI:
      if !card_open then error "last piece without its first piece"; end;
      if t.label != card_label then error "pieces of two writes mixed"; end;
      card_open := false;
      memory[1] := t.label;
      give_credit(PH);
      give_credit(PD);
      posted_delivered();

    case RD:
      assert t.before = 0 "read passed a posted write";
      if card_out[0].valid then error "read arrived without a header credit"; end;
      card_out[0].valid := true;
      card_out[0].data := memory;
      card_out[0].toggle := t.toggle;
      card_out[0].sent := 0;

    case CPL:
      assert t.before = 0 "completion passed a posted write";
      if !card_read then error "completion the card did not ask for"; end;
      card_read := false;
      give_credit(CPLH);

    else
      error "message on VC0";
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  up := true;
  a_up := true;

  known := true;
  rd_busy := false;
  undefine rd_expect;
  rd_late := false;
  for p: piece_t do rd_left[p] := false; end;
  trig_credit := true;
  host_busy := false;

  undefine in_p;    in_p.valid := false;
  undefine in_np;   in_np.valid := false;
  undefine in_vc1;  in_vc1.valid := false;

  undefine eg_p;    eg_p.valid := false;
  undefine eg_np;   eg_np.valid := false;
  undefine eg_cpl;  eg_cpl.valid := false;
  undefine eg_vc1;
  eg_vc1_count := 0;
  for c: credit_t do credit[c] := limit(c); end;
  vc1_returned := false;
  undefine fwd;     fwd.valid := false;
  posted_open := 0;

  for vc: vc_t do
    undefine held[vc];
    held[vc].valid := false;
    replay_count[vc] := 0;
    replay_sent[vc] := 0;
    replaying[vc] := false;
    expect_seq[vc] := 0;
    nak_sent[vc] := false;
    dllp_due[vc] := NONE;
  end;
  undefine replay;

  undefine wire;       wire_count := 0;
  undefine dllp_wire;  dllp_count := 0;
  undefine rx_cpl;     rx_cpl.valid := false;

  for p: piece_t do memory[p] := 0; end;
  card_label := 0;
  card_open := false;
  for i: 0..1 do
    undefine card_out[i];
    card_out[i].valid := false;
  end;
  card_read := false;
  undefine card_parity;

  for s: side_t do
    undefine two[s];
    for t: tag_t do two[s].tags[t] := false; end;
    for i: 0..TWO_SLOT_IN_DEPTH-1 do two[s].in_np[i].valid := false; end;
    two[s].in_count := 0;
    two[s].in_cpl.valid := false;
    two[s].in_ahead := 0;
    for i: 0..TWO_SLOT_NP_DEPTH-1 do two[s].eg_np[i].valid := false; end;
    two[s].eg_count := 0;
    two[s].eg_cpl.valid := false;
    two[s].eg_ahead := 0;
    two[s].nph := 1;
    two[s].card.valid := false;
  end;
end;

-- ============================================================================
-- Requesters
-- ============================================================================

-- At most one write is issued while a read is outstanding, so the read may
-- return the write before it or the one after it, and three labels tell
-- both apart from an older write.
rule "slot A posts a write"
  WRITES & a_up & !in_p.valid & !(rd_busy & rd_late)
==>
begin
  rename(NEW_WRITE);
  known := true;
  if rd_busy then rd_late := true; end;
  in_p.valid := true;
  in_p.label := 0;
end;

rule "slot A reads"
  READS & a_up & !rd_busy
==>
begin
  rename(NEW_READ);
  rd_busy := true;
  if known then rd_expect := 0; else undefine rd_expect; end;
  rd_late := false;
  for p: piece_t do rd_left[p] := true; end;
  in_np.valid := true;
  in_np.toggle := true;
  in_np.behind_p := in_p.valid;
end;

rule "slot A sends a trigger"
  SLOT_TRIGGERS & a_up & trig_credit
==>
begin
  rename(NEW_SLOT_MSG);
  trig_credit := false;
  in_vc1.valid := true;
  in_vc1.toggle := true;
end;

rule "host sends a trigger"
  HOST_TRIGGERS & up & !host_busy & eg_vc1_count < VC1_DEPTH
==>
begin
  rename(NEW_HOST_MSG);
  vc1_push(HOST);
  if VC1_CREDIT_AT_EGRESS then host_busy := true; end;
end;

rule "card reads the host"
  CARD_READS & up & !card_read & !eg_cpl.valid
==>
begin
  card_read := true;
  eg_cpl.valid := true;
  eg_cpl.wait := posted_wait();
  eg_cpl.before := posted_open;
end;

-- ============================================================================
-- Crossbar
-- ============================================================================

rule "crossbar moves a write"
  in_p.valid & (!up | !eg_p.valid)
==>
begin
  if up then
    eg_p.valid := true;
    eg_p.label := in_p.label;
    eg_p.lo_done := false;
    assert posted_open < MAX_BEFORE "ghost posted count too small";
    posted_open := posted_open + 1;
  else
    writes_lost();
  end;
  undefine in_p;
  in_p.valid := false;
  if in_np.valid then in_np.behind_p := false; end;
end;

-- A read with the requester ID and tag of a dead entry waits at its input
-- until the entry retires.
rule "crossbar moves a read"
  in_np.valid & (!INPUT_POSTED_FIRST | !in_np.behind_p) & (!up | !eg_np.valid)
  & !(DEAD_TAG_WAITS & fwd.valid & fwd.dead)
==>
begin
  if up then
    eg_np.valid := true;
    eg_np.wait := posted_wait();
    eg_np.before := posted_open;
    eg_np.toggle := in_np.toggle;
    eg_np.dead := false;
  else
    requester_abort(in_np.toggle);
  end;
  undefine in_np;
  in_np.valid := false;
end;

rule "crossbar moves a trigger"
  in_vc1.valid & (!up | eg_vc1_count < VC1_DEPTH)
==>
begin
  if up then
    vc1_push(SLOT_A);
    if !VC1_CREDIT_AT_EGRESS then trig_credit := true; end;
  else
    trig_credit := true;
  end;
  undefine in_vc1;
  in_vc1.valid := false;
end;

-- ============================================================================
-- Egress arbiter
-- ============================================================================

rule "grant posted piece"
  up & eg_p.valid & slot_free(0) & credit[PH] > 0 & credit[PD] > 0
==>
begin
  credit[PH] := credit[PH] - 1;
  credit[PD] := credit[PD] - 1;
  held[0].valid := true;
  held[0].tlp.label := eg_p.label;
  if eg_p.lo_done then
    held[0].tlp.kind := WR_HI;
    if EPOCH_AT_LAST_PIECE then posted_granted(); end;
    undefine eg_p;
    eg_p.valid := false;
  else
    held[0].tlp.kind := WR_LO;
    if !EPOCH_AT_LAST_PIECE then posted_granted(); end;
    eg_p.lo_done := true;
  end;
end;

rule "grant read"
  up & eg_np.valid & eg_np.wait = 0 & slot_free(0) & credit[NPH] > 0
==>
begin
  credit[NPH] := credit[NPH] - 1;
  held[0].valid := true;
  held[0].tlp.kind := RD;
  held[0].tlp.before := eg_np.before;
  held[0].tlp.toggle := eg_np.toggle;
  if fwd.valid then error "second read forwarded for one tag"; end;
  fwd.valid := true;
  fwd.toggle := eg_np.toggle;
  fwd.dead := eg_np.dead;
  for p: piece_t do fwd.left[p] := true; end;
  undefine eg_np;
  eg_np.valid := false;
end;

rule "grant completion"
  up & eg_cpl.valid & eg_cpl.wait = 0 & slot_free(0) & credit[CPLH] > 0
==>
begin
  credit[CPLH] := credit[CPLH] - 1;
  held[0].valid := true;
  held[0].tlp.kind := CPL;
  held[0].tlp.before := eg_cpl.before;
  undefine eg_cpl;
  eg_cpl.valid := false;
end;

rule "grant trigger"
  up & eg_vc1_count > 0 & slot_free(1) & credit[VC1H] > 0
==>
begin
  credit[VC1H] := credit[VC1H] - 1;
  held[1].valid := true;
  held[1].tlp := eg_vc1[0];
  if VC1_CREDIT_AT_EGRESS then release_source(eg_vc1[0].source); end;
  vc1_pop();
end;

rule "UpdateFC for VC1"
  up & vc1_returned
==>
begin
  credit[VC1H] := credit[VC1H] + 1;
  vc1_returned := false;
end;

-- ============================================================================
-- Egress link layer
-- ============================================================================

ruleset vc: vc_t do

  rule "transmit"
    up & held[vc].valid & !replaying[vc] & replay_count[vc] < window(vc)
    & wire_count < WIRE_DEPTH & (vc = 1 | !VC1_FIRST | !trigger_waiting())
  ==>
  begin
    if vc = 0 then
      assert !trigger_waiting() "VC0 TLP started while a trigger waited";
    end;
    replay[vc][replay_count[vc]] := held[vc].tlp;
    replay_count[vc] := replay_count[vc] + 1;
    push_frame(held[vc].tlp, vc, replay_count[vc] - 1);
    undefine held[vc];
    held[vc].valid := false;
  end;

  rule "replay"
    up & replaying[vc] & wire_count < WIRE_DEPTH
    & (vc = 1 | !VC1_FIRST | !trigger_waiting())
  ==>
  begin
    if vc = 0 then
      assert !trigger_waiting() "VC0 replay started while a trigger waited";
    end;
    push_frame(replay[vc][replay_sent[vc]], vc, replay_sent[vc]);
    replay_sent[vc] := replay_sent[vc] + 1;
    if replay_sent[vc] = replay_count[vc] then
      replaying[vc] := false;
      replay_sent[vc] := 0;
    end;
  end;

  -- The timer may expire at any time, also while an Ack is on its way.
  rule "replay timer expires"
    LOSSY & up & replay_count[vc] > 0 & !replaying[vc]
  ==>
  begin
    replaying[vc] := true;
    replay_sent[vc] := 0;
  end;

  rule "card sends Ack or Nak"
    up & dllp_due[vc] != NONE & dllp_count < DLLP_DEPTH
  ==>
  begin
    dllp_wire[dllp_count].nak := dllp_due[vc] = NAK;
    dllp_wire[dllp_count].vc := vc;
    dllp_wire[dllp_count].seq := seq_diff(vc, expect_seq[vc], 1);
    dllp_count := dllp_count + 1;
    dllp_due[vc] := NONE;
  end;

end;

rule "Ack or Nak arrives"
  dllp_count > 0
==>
var d: dllp_t;
    n: seq_t;
begin
  d := dllp_wire[0];
  pop_dllp();

  n := seq_add(d.vc, d.seq, 1);
  if n > replay_count[d.vc] then error "Ack or Nak outside the replay window"; end;
  for k: 1..WINDOW0 do
    if k <= n then
      for i: 0..WINDOW0-1 do
        if i > 0 then replay[d.vc][i-1] := replay[d.vc][i]; end;
      end;
      undefine replay[d.vc][WINDOW0-1];
    end;
  end;
  replay_count[d.vc] := replay_count[d.vc] - n;
  rotate(d.vc, n);

  if d.nak then
    replaying[d.vc] := replay_count[d.vc] > 0;
    replay_sent[d.vc] := 0;
  elsif replay_sent[d.vc] > n then
    replay_sent[d.vc] := replay_sent[d.vc] - n;
  else
    replay_sent[d.vc] := 0;
  end;
  if replaying[d.vc] & replay_sent[d.vc] >= replay_count[d.vc] then
    replaying[d.vc] := false;
    replay_sent[d.vc] := 0;
  end;
end;

rule "Ack or Nak lost"
  LOSSY & dllp_count > 0
==>
begin
  pop_dllp();
end;

-- ============================================================================
-- Card link layer
-- ============================================================================

rule "TLP arrives"
  wire_count > 0
==>
var f: frame_t;
    d: seq_t;
begin
  f := wire[0];
  pop_frame();
  d := seq_diff(f.vc, f.seq, expect_seq[f.vc]);
  if d = 0 then
    card_accept(f.tlp, f.vc);
    expect_seq[f.vc] := seq_add(f.vc, expect_seq[f.vc], 1);
    nak_sent[f.vc] := false;
    dllp_due[f.vc] := ACK;
  elsif d < window(f.vc) then
    if !nak_sent[f.vc] then
      nak_sent[f.vc] := true;
      dllp_due[f.vc] := NAK;
    end;
  else
    if dllp_due[f.vc] = NONE then dllp_due[f.vc] := ACK; end;
  end;
end;

-- The sequence space bit of a corrupted TLP cannot be trusted, so the card
-- naks both spaces.
rule "TLP arrives corrupted"
  LOSSY & wire_count > 0
==>
begin
  pop_frame();
  for vc: vc_t do
    if !nak_sent[vc] then
      nak_sent[vc] := true;
      dllp_due[vc] := NAK;
    end;
  end;
end;

rule "TLP lost"
  LOSSY & wire_count > 0
==>
begin
  pop_frame();
end;

-- ============================================================================
-- Completion return
-- ============================================================================

-- The return link is not lossy here. Its own replay is the one checked on
-- the egress link.
ruleset i: 0..1 do
  rule "card sends a completion"
    up & card_out[i].valid & !rx_cpl.valid
  ==>
  begin
    rx_cpl.valid := true;
    rx_cpl.piece := card_out[i].sent;
    rx_cpl.label := card_out[i].data[card_out[i].sent];
    rx_cpl.toggle := card_out[i].toggle;
    if card_out[i].sent = 1 then
      if i = 0 then give_credit(NPH); end;
      undefine card_out[i];
      card_out[i].valid := false;
    else
      card_out[i].sent := 1;
    end;
  end;
end;

-- A completion that matches no forwarded request is an error. The variant
-- that drops it instead shows that dropping alone does not stop a stale
-- completion that matches a new request.
rule "completion leaves for the crossbar"
  rx_cpl.valid & (fwd.valid | !UNMATCHED_DROPPED)
==>
begin
  if !fwd.valid then error "completion matches no forwarded request"; end;
  if !fwd.left[rx_cpl.piece] then error "completion for bytes already returned"; end;
  fwd.left[rx_cpl.piece] := false;
  if !fwd.dead then requester_completion(rx_cpl); end;
  if !fwd.left[0] & !fwd.left[1] then
    undefine fwd;
    fwd.valid := false;
  end;
  undefine rx_cpl;
  rx_cpl.valid := false;
end;

rule "unmatched completion dropped"
  UNMATCHED_DROPPED & rx_cpl.valid & !fwd.valid
==>
begin
  undefine rx_cpl;
  rx_cpl.valid := false;
end;

-- ============================================================================
-- Link down and training
-- ============================================================================

-- Both ends see the link down before either trains again, because training
-- needs both.
rule "link goes down"
  LINK_DOWN & up
==>
begin
  up := false;

  -- egress queues
  if eg_p.valid | posted_open > 0 then writes_lost(); end;
  undefine eg_p;  eg_p.valid := false;
  posted_open := 0;
  if eg_np.valid & !eg_np.dead then requester_abort(eg_np.toggle); end;
  undefine eg_np;  eg_np.valid := false;
  undefine eg_cpl; eg_cpl.valid := false;
  if VC1_CREDIT_AT_EGRESS then
    for i: 0..VC1_DEPTH-1 do
      if i < eg_vc1_count then release_source(eg_vc1[i].source); end;
    end;
  end;
  undefine eg_vc1;
  eg_vc1_count := 0;

  -- forwarded requests
  if fwd.valid & !fwd.dead then
    for p: piece_t do
      assert fwd.left[p] = rd_left[p] "abort covers other bytes than outstanding";
    end;
    requester_abort(fwd.toggle);
  end;
  undefine fwd;  fwd.valid := false;

  -- link layer, both ends
  for vc: vc_t do
    undefine held[vc];
    held[vc].valid := false;
    replay_count[vc] := 0;
    replay_sent[vc] := 0;
    replaying[vc] := false;
    expect_seq[vc] := 0;
    nak_sent[vc] := false;
    dllp_due[vc] := NONE;
  end;
  undefine replay;
  undefine wire;      wire_count := 0;
  undefine dllp_wire; dllp_count := 0;
  if RX_FLUSH_ON_DOWN then
    undefine rx_cpl;  rx_cpl.valid := false;
  end;

  -- card
  for c: credit_t do credit[c] := 0; end;
  vc1_returned := false;
  undefine card_label;
  card_open := false;
  if !CARD_FLUSH_ON_DOWN & card_out[0].valid then
    card_out[1] := card_out[0];
  end;
  undefine card_out[0];
  card_out[0].valid := false;
  card_read := false;
  undefine card_parity;
end;

rule "link trains"
  !up
==>
begin
  up := true;
  for c: credit_t do credit[c] := limit(c); end;
end;

function slot_a_queued(): boolean;
begin
  return exists i: 0..VC1_DEPTH-1 do
    i < eg_vc1_count & eg_vc1[i].source = SLOT_A
  end;
end;

-- The requester's own link goes down. Its card forgets every request, so
-- the entries of its requests at the other outputs become dead.
rule "slot A link goes down"
  REQUESTER_DOWN & a_up
==>
begin
  a_up := false;
  if in_p.valid then
    undefine in_p;
    in_p.valid := false;
    rename(UNDO_WRITE);
  end;
  if in_np.valid then
    undefine in_np;
    in_np.valid := false;
  end;
  if in_vc1.valid then
    undefine in_vc1;
    in_vc1.valid := false;
    rename(NEW_SLOT_MSG);
  end;
  read_done();
  writes_lost();
  if DEAD_ENTRIES then
    if eg_np.valid then eg_np.dead := true; end;
    if fwd.valid then fwd.dead := true; end;
  end;
  trig_credit := false;
end;

-- Training advertises one VC1 credit again. It must wait until no VC1 TLP
-- of the slot is left in an egress queue, because a VC1 credit of zero in
-- InitFC would mean infinite.
rule "slot A link trains"
  !a_up & (!VC1_INITFC_WAITS | !slot_a_queued())
==>
begin
  a_up := true;
  trig_credit := true;
end;

-- ============================================================================
-- Two slots reading each other
-- ============================================================================

-- Each slot reads the other's card through its own crossbar input and the
-- other link's egress. The cards advertise one NPH credit and infinite
-- completion credit, and a grant delivers to the card at once, because the
-- link layer is checked above. An input or egress counts the reads that
-- were queued before its completion (ahead), which orders the two heads.

function other(s: side_t): side_t;
begin
  return 1 - s;
end;

function read_ready(s: side_t): boolean;
begin
  return two[s].eg_count > 0 & two[s].nph > 0;
end;

function read_older(s: side_t): boolean;
begin
  return two[s].eg_ahead > 0;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure pop_input(s: side_t);
begin
  for i: 0..TWO_SLOT_IN_DEPTH-1 do
    if i > 0 then two[s].in_np[i-1] := two[s].in_np[i]; end;
  end;
  clear_read(two[s].in_np[TWO_SLOT_IN_DEPTH-1]);
  two[s].in_count := two[s].in_count - 1;
  if two[s].in_ahead > 0 then two[s].in_ahead := two[s].in_ahead - 1; end;
end;

procedure pop_egress(s: side_t);
begin
  for i: 0..TWO_SLOT_NP_DEPTH-1 do
    if i > 0 then two[s].eg_np[i-1] := two[s].eg_np[i]; end;
  end;
  clear_read(two[s].eg_np[TWO_SLOT_NP_DEPTH-1]);
  two[s].eg_count := two[s].eg_count - 1;
  if two[s].eg_ahead > 0 then two[s].eg_ahead := two[s].eg_ahead - 1; end;
end;

ruleset s: side_t do

  rule "slot reads the other slot"
    TWO_SLOTS & two[s].in_count < TWO_SLOT_IN_DEPTH
    & (exists t: tag_t do !two[s].tags[t] end)
  ==>
  var done: boolean;
  begin
    done := false;
    for t: tag_t do
      if !done & !two[s].tags[t] then
        two[s].tags[t] := true;
        two[s].in_np[two[s].in_count].valid := true;
        two[s].in_np[two[s].in_count].tag := t;
        done := true;
      end;
    end;
    two[s].in_count := two[s].in_count + 1;
  end;

  -- Each class of an input moves on its own, so a completion never waits
  -- behind a read whose output has no room.
  rule "crossbar moves a read to the other slot"
    TWO_SLOTS & two[s].in_count > 0 & two[other(s)].eg_count < TWO_SLOT_NP_DEPTH
    & (INPUT_CLASSES_APART | !two[s].in_cpl.valid | two[s].in_ahead > 0)
  ==>
  begin
    two[other(s)].eg_np[two[other(s)].eg_count] := two[s].in_np[0];
    two[other(s)].eg_count := two[other(s)].eg_count + 1;
    pop_input(s);
  end;

  rule "crossbar moves a completion to the other slot"
    TWO_SLOTS & two[s].in_cpl.valid & !two[other(s)].eg_cpl.valid
    & (INPUT_CLASSES_APART | two[s].in_ahead = 0)
  ==>
  begin
    two[other(s)].eg_cpl := two[s].in_cpl;
    two[other(s)].eg_ahead := two[other(s)].eg_count;
    clear_read(two[s].in_cpl);
    two[s].in_ahead := 0;
  end;

  -- Between two heads that can both be granted the one committed first
  -- goes, and a completion passes a read that waits for its credit.
  rule "egress grants a read"
    TWO_SLOTS & read_ready(s)
    & (!two[s].eg_cpl.valid | (OLDEST_READY_FIRST & read_older(s)))
  ==>
  begin
    assert !two[s].eg_cpl.valid | read_older(s) "a read passed an older completion";
    if two[s].card.valid then error "read reached the card without a header credit"; end;
    two[s].nph := 0;
    two[s].card := two[s].eg_np[0];
    pop_egress(s);
  end;

  rule "egress grants a completion"
    TWO_SLOTS & two[s].eg_cpl.valid
    & (!read_older(s) | !OLDEST_READY_FIRST | (PASS_BLOCKED_READ & !read_ready(s)))
  ==>
  var t: tag_t;
  begin
    assert !(read_ready(s) & read_older(s)) "a completion passed an older read that could go";
    t := two[s].eg_cpl.tag;
    if !two[s].tags[t] then error "completion for a tag that is not outstanding"; end;
    two[s].tags[t] := false;
    clear_read(two[s].eg_cpl);
    two[s].eg_ahead := 0;
  end;

  -- The card's answer enters its crossbar input, which holds one
  -- completion, and the card returns its NPH credit as the answer leaves.
  rule "card sends a completion"
    TWO_SLOTS & two[s].card.valid & !two[s].in_cpl.valid
  ==>
  begin
    two[s].in_cpl := two[s].card;
    two[s].in_ahead := two[s].in_count;
    clear_read(two[s].card);
    assert two[s].nph = 0 "card returns an NPH credit it did not hold";
    two[s].nph := 1;
  end;

end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "VC1 egress queue holds one TLP per source at most"
  eg_vc1_count <= sources();

invariant "credit never exceeds the advertised limit"
  forall c: credit_t do
    credit[c] + (c = VC1H & vc1_returned ? 1 : 0) <= limit(c)
  end;

invariant "a forwarded read is outstanding at its requester"
  fwd.valid & !fwd.dead -> (rd_busy & fwd.toggle);

cover "last piece waits for data credit with header credit"
  !WRITES | eg_p.valid & eg_p.lo_done & credit[PH] > 0 & credit[PD] = 0;

cover "read waits for the last piece of a split write"
  !READS | (eg_np.valid & eg_np.wait > 0 & eg_p.valid & eg_p.lo_done);

cover "posted piece granted past an eligible read"
  !READS | (held[0].valid & (held[0].tlp.kind = WR_LO | held[0].tlp.kind = WR_HI)
            & eg_np.valid & eg_np.wait = 0);

cover "completion granted past an eligible read"
  !(READS & CARD_READS) | (held[0].valid & held[0].tlp.kind = CPL
                           & eg_np.valid & eg_np.wait = 0);

cover "read returns the write issued after it"
  !READS | (rx_cpl.valid & rx_cpl.toggle & rd_late & !isundefined(rd_expect)
            & rx_cpl.label = next_label(rd_expect));

cover "whole VC0 window replayed"
  !LOSSY | (replaying[0] & replay_count[0] = WINDOW0);

cover "trigger on the wire during a VC0 replay"
  !(LOSSY & SLOT_TRIGGERS) | (wire_count > 0 & wire[0].vc = 1 & replaying[0]);

cover "trigger waits while a VC0 TLP is granted"
  !SLOT_TRIGGERS | (held[0].valid & trigger_waiting());

cover "completion on its way for a forwarded read"
  !(LINK_DOWN & READS) | (up & fwd.valid & card_out[0].valid);

cover "completion discarded for a dead entry"
  !(REQUESTER_DOWN & READS) | (rx_cpl.valid & fwd.valid & fwd.dead);

cover "slot A down while its trigger waits at the egress"
  !(REQUESTER_DOWN & SLOT_TRIGGERS) | (!a_up & slot_a_queued());

cover "both trigger sources queued at the egress"
  !(SLOT_TRIGGERS & HOST_TRIGGERS) | eg_vc1_count = 2;

cover "completion waits behind a read blocked on its credit"
  !TWO_SLOTS | (exists s: side_t do
                  two[s].eg_cpl.valid & read_older(s) & two[s].nph = 0 end);

cover "read and completion ready at one egress, completion older"
  !TWO_SLOTS | (exists s: side_t do
                  read_ready(s) & two[s].eg_cpl.valid & !read_older(s) end);

cover "every tag of both slots outstanding"
  !TWO_SLOTS | (forall s: side_t do forall t: tag_t do two[s].tags[t] end end);

cover "completion at an input behind a read with no room"
  !TWO_SLOTS | (exists s: side_t do
                  two[s].in_cpl.valid & two[s].in_ahead > 0
                  & two[other(s)].eg_count = TWO_SLOT_NP_DEPTH end);

liveness "every request completes and every credit returns"
  quiet();
