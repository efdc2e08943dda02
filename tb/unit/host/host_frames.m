-- ============================================================================
-- host_frames.m : host frame sequence and acknowledge model
-- ============================================================================

const
  -- design rules, each changed by a self-test variant
  ACK_AFTER_DISCARD : true;

  -- traffic and faults, set per run
  LOSSY             : true;
  ROOT_FRAMES       : false;

  -- sizes
  FRAMES            : 3;
  WINDOW            : 2;
  SPACE             : 3;
  DEPTH             : 2;

type
  id_t     : 0..FRAMES - 1;
  count_t  : 0..FRAMES;
  seq_t    : 0..SPACE - 1;
  depth_t  : 0..DEPTH;

  -- frames of one space only: the trigger space runs the same rules on its
  -- own state, and its reader shares nothing with the bulk reader
  host_frame_t : record
    id  : id_t;
    seq : seq_t;
  end;

var
  -- host: go-back-N over at most WINDOW frames
  host_next   : count_t;
  host_base   : count_t;
  host_resend : count_t;
  offset      : seq_t;

  -- lossy links, no reordering
  to_root       : array [0..DEPTH - 1] of host_frame_t;
  to_root_count : depth_t;
  to_host       : array [0..DEPTH - 1] of seq_t;
  to_host_count : depth_t;

  -- root
  root_expect : seq_t;
  ack_pending : boolean;
  executed    : count_t;

function seq_of(id: count_t): seq_t;
begin
  return (offset + id) % SPACE;
end;

procedure send_to_root(id: id_t);
begin
  to_root[to_root_count].id  := id;
  to_root[to_root_count].seq := seq_of(id);
  to_root_count := to_root_count + 1;
end;

procedure drop_to_root(i: 0..DEPTH - 1);
begin
  for j: 0..DEPTH - 2 do
    if j >= i & j + 1 < to_root_count then to_root[j] := to_root[j + 1]; end;
  end;
  to_root_count := to_root_count - 1;
  undefine to_root[to_root_count];
end;

procedure send_to_host(back: seq_t);
begin
  to_host[to_host_count] := back;
  to_host_count := to_host_count + 1;
end;

procedure drop_to_host(i: 0..DEPTH - 1);
begin
  for j: 0..DEPTH - 2 do
    if j >= i & j + 1 < to_host_count then to_host[j] := to_host[j + 1]; end;
  end;
  to_host_count := to_host_count - 1;
  undefine to_host[to_host_count];
end;

startstate
begin
  host_next     := 0;
  host_base     := 0;
  host_resend   := 0;
  offset        := 0;
  to_root_count := 0;
  to_host_count := 0;
  undefine to_root;
  undefine to_host;
  root_expect   := 0;
  ack_pending   := false;
  executed      := 0;
end;

-- ----------------------------------------------------------------------------
-- Host
-- ----------------------------------------------------------------------------
rule "host sends a new frame"
  host_resend = host_next & host_next < FRAMES & host_next - host_base < WINDOW & to_root_count < DEPTH
==>
begin
  send_to_root(host_next);
  host_next   := host_next + 1;
  host_resend := host_next;
end;

rule "host times out and goes back"
  host_base < host_next & host_resend = host_next
==>
begin
  host_resend := host_base;
end;

rule "host sends a frame again"
  host_resend < host_next & to_root_count < DEPTH
==>
begin
  send_to_root(host_resend);
  host_resend := host_resend + 1;
end;

-- BACK names the next frame the root expects, which lies in the window
rule "host takes BACK"
  to_host_count > 0
==>
var back: seq_t;
begin
  back := to_host[0];
  drop_to_host(0);
  for k: 0..WINDOW do
    if host_base + k <= host_next then
      if seq_of(host_base + k) = back then
        if host_base + k > executed then error "frame acknowledged before it was executed"; end;
        if host_resend < host_base + k then host_resend := host_base + k; end;
        host_base := host_base + k;
      end;
    end;
  end;
end;

-- All frames acknowledged and the links quiet: the host starts again with
-- the sequence numbers that follow
rule "host starts over"
  host_base = FRAMES & to_root_count = 0 & to_host_count = 0 & !ack_pending
==>
begin
  offset      := (offset + FRAMES) % SPACE;
  host_next   := 0;
  host_base   := 0;
  host_resend := 0;
  executed    := 0;
end;

-- ----------------------------------------------------------------------------
-- Links
-- ----------------------------------------------------------------------------
ruleset i: 0..DEPTH - 1 do
  rule "frame to the root lost"
    LOSSY & i < to_root_count
  ==>
  begin
    drop_to_root(i);
  end;

  rule "frame to the host lost"
    LOSSY & i < to_host_count
  ==>
  begin
    drop_to_host(i);
  end;
end;

-- ----------------------------------------------------------------------------
-- Root
-- ----------------------------------------------------------------------------
rule "root reads a frame"
  to_root_count > 0
==>
begin
  if to_root[0].seq = root_expect then
    if to_root[0].id != executed then error "frame executed twice or out of order"; end;
    executed    := executed + 1;
    root_expect := (root_expect + 1) % SPACE;
    ack_pending := true;
  elsif ACK_AFTER_DISCARD then
    ack_pending := true;
  end;
  drop_to_root(0);
end;

-- The 20 us timer runs out at any time after the frame
rule "root sends an acknowledge-only frame"
  ack_pending & to_host_count < DEPTH
==>
begin
  send_to_host(root_expect);
  ack_pending := false;
end;

-- Answers and triggers carry BACK too
rule "root sends a frame of its own"
  ROOT_FRAMES & to_host_count < DEPTH
==>
begin
  send_to_host(root_expect);
  ack_pending := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "the root runs at most a window ahead of the host's base"
  executed >= host_base & executed - host_base <= WINDOW;

cover "a frame sent again while its acknowledge was lost"
  !LOSSY | (host_resend < host_next & executed > host_base);

liveness "every frame is acknowledged"
  host_base = FRAMES;
