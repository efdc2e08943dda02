===============
Protocol Models
===============

Two Murphi models check the ordering, credit and replay rules of the slot
links before their RTL is written. The message model follows transactions
from a requester behind one slot link through the crossbar, the transmit
assembler and the link layer of a second link to its card, and back. The
pipeline model follows the credit-check-to-grant loop of one transmit
assembler cycle by cycle. Both are checked with rumur (Debian package rumur)
by ``make model``, which runs outside CI, and ``make model-selftest`` shows
that their checks fail on broken variants. The sources are
``model/murphi/link_protocol.m`` and ``model/murphi/grant_pipeline.m``, and
``model/murphi/run_model.sh`` builds and checks one configuration.

Most rules found or confirmed here are stated in the Root Card Specification
and in Root Card Interfaces. Sections 2.1, 5.11 and 5.12 hold the ones that
those documents do not yet state.


1 Message Model
===============

1.1 Contents
------------

The model contains the agents given in the next table. A message that
reaches an agent in a state that does not expect it is an explicit error of
the model, never a silent drop.

=====================  ===================================  ========================================
Agent                  State                                Messages
=====================  ===================================  ========================================
Requester (slot A)     one tag, last write, expected data   posts writes, reads, sends triggers
Slot A receive path    posted, non-posted and VC1 queue     moved to link B in posted-epoch order
Host bridge            one VC1 transfer at a time           sends triggers
Link B assembler       P, NP, CPL and VC1 queues, five      grants into a waiting place per channel
                       credit pools, table of forwarded
                       reads
Link B link layer      replay buffer and sequence space     TLPs, replays on Nak or timer
                       per channel
Link B                 one TLP and one DLLP in flight       delivers, corrupts or loses either
Card B                 receiver per space, two-half         Ack, Nak, UpdateFC, completions, its
                       memory, completion engine            own read of the host
Link state             link A and link B up or down         link down and training
Slots A and B          reads outstanding per slot,          reads of each other's card, completions
(two-slot runs)        crossbar input, egress queues,
                       card NPH credit
=====================  ===================================  ========================================

A write is always split into two pieces, the low and the high half of the
card's memory, and a read asks for both halves and is answered by two
completions. The card executes a read when it arrives. Completions from the
card return to the root on a path that neither corrupts nor loses them,
because its replay is the same mechanism that is checked on the egress
direction.

The two-slot runs use a part of the model of their own, in which slot A and
slot B read each other's card. A read passes the crossbar input of its own
link and the non-posted queue at the other link's egress, takes the card's
only NPH credit at its grant and waits in the card until the card's
completion enters the card's own crossbar input. That input holds one
completion, which moves to the completion queue at the requester's egress.
The card returns its NPH credit as the completion leaves it, and it
advertises infinite completion credit, as a PCIe endpoint does. A grant
delivers to the card at once, because the link layer is checked by the other
runs. Each input and egress counts the reads queued ahead of its completion,
which gives the commit order of the two heads. Writes, loss and link down
are off in these runs.

1.2 Sizes
---------

The sizes are the smallest at which requests collide. They are compared with
the product in the next table.

============================  ========================  =========================
Item                          Product                   Model
============================  ========================  =========================
Pieces of a split write       up to 32                  2
Egress PH, PD, NPH, CPLH      card's InitFC             2, 1, 1, 1
Egress VC1 header credits     card's InitFC             1
VC0 replay buffer             8 KB                      2 TLPs
VC1 replay buffer             32 TLPs                   1 TLP
Sequence numbers              12 bits                   modulo 4 (VC0), 2 (VC1)
TLPs, DLLPs on the link       many                      1, 1
Egress P, NP, CPL queues      a store per channel       1 entry each
Egress VC1 queue              6 transfers               3 places
Requester tags                256                       1
Write data                    payload                   label modulo 3
Reads per slot, two slots     256 tags                  4
Input NP, egress NP queues    32 headers, a store       1 and 2, or 2 and 1
Input and egress CPL places   32 headers, a store       1 each
Card NPH credits, two slots   card's InitFC             1
============================  ========================  =========================

The VC0 replay buffer holds one TLP in the run of reads with triggers on a
lossy link (modulo 2), which still replays a read while a trigger waits and
keeps that run under the time limit. The two-slot sizes are the smallest at
which their broken variants deadlock. Each variant passed with three reads
per slot (59,524 states for either) and with one place in both the input
and the egress non-posted queue (757,721 and 756,785 states), in runs of
``run_model.sh`` on two threads with those settings. The places then fill
in an order that the cycle of waits cannot close, because a card takes its
next read only after its last completion has left it.

Three reductions keep the state count down without losing a behaviour. The
sequence numbers are stored relative to the oldest unacknowledged TLP of
their space, write labels relative to the newest write, and the parity of
reads and messages relative to the newest one. Only differences and
equality of these values are ever compared. VC0 credits return to the pool
at once when the card frees them, because a later return only delays grants
that the nondeterministic arbiter may delay anyway. The VC1 credit takes its
own UpdateFC step, because the trigger rule reads it.

1.3 Checks
----------

The properties are checked in every reachable state. They are given in the
next table.

==============================  ========================================================
Property                        Form
==============================  ========================================================
Data                            a read returns the last write before it, or the one
                                write issued while it is outstanding
Order                           no read or completion reaches the card while a posted
                                request enqueued before it is undelivered (ghost count)
Exactly once, in order          write labels follow each other, pieces pair, VC1
                                parity alternates per source, every completion piece
                                is returned once
Trigger rule                    no VC0 TLP, new or replayed, starts while a VC1 TLP
                                waits in its place, is replayed, or is at the head of
                                its queue with a credit
VC1 queue                       the egress VC1 queue holds at most one TLP per source
Credits                         no pool exceeds its limit, and a card receive queue
                                never overflows
Forwarded reads                 a live table entry belongs to an outstanding read
Tags, two slots                 a completion answers an outstanding read of its own
                                requester, once, and a read reaches a card only with
                                its NPH credit
Head order, two slots           no read or completion head that can be granted is
                                passed by a head committed after it
Deadlock                        from every state, a state with all queues empty, all
                                reads answered and all credits returned is reachable,
                                and no state is without an enabled rule
Coverage                        sixteen cover properties, each of which must be reached
==============================  ========================================================


2 Pipeline Model
================

2.1 Contents
------------

One rule of the model is one core_clk cycle. It computes every register from
the current ones and from the inputs of the cycle, which are an entry
committed by the crossbar on each channel, at most one UpdateFC, and the link
layer taking a TLP from a waiting place. The registers are given in the next
table.

==================  =====  ==========================================================
Register            Stage  Content
==================  =====  ==========================================================
fits                1      head need of each queue against its credit counters
eligible            2      fits, and for NP and CPL heads the posted order
released            2      per NP and CPL entry, set when its epoch is reached
credit              3      per pool, takes the decrement and a return of one cycle
stall               3      blocks grants for two cycles after a grant
vc1_run            3      VC1 grants in a row
posted_open, epoch         posted requests not yet counted as granted, entry epochs
held                       waiting place per channel
==================  =====  ==========================================================

Stage 3 grants only when the stall count is zero. The channel granted last is
granted again while its run is shorter than its weight (one for VC0, eight
for VC1), so VC1 wins every contest but the one after a full run. Inside VC0
a released non-posted or completion head goes before the posted head, and
between a non-posted and a completion head that can both go, the one
committed first is granted. The only stalls are the two
cycles after a grant and a full waiting place. There is no bypass, so a new
head needs two cycles before it can be granted.

2.2 Sizes
---------

The queues and pools are given in the next table.

=====================  =========================================================
Item                   Model
=====================  =========================================================
VC0 posted queue       1 write, split into pieces of 2 and 1 data units, or whole
VC0 non-posted queue   2 reads (1 in the channel run)
VC0 completion queue   1 (none in the channel run)
VC1 posted queue       1 (2 in the channel run)
Credit pools           PH0 2, PD0 2, NPH0 1, CPLH0 1, PH1 1 (2 in the channel run)
Epoch counters         modulo 4
VC1 weight             8
=====================  =========================================================

The model stores every epoch less the granted count, which keeps the
differences that the design compares.

2.3 Checks
----------

The properties are given in the next table.

==============================  ========================================================
Property                        Form
==============================  ========================================================
No grant without credit         at a grant every pool holds the need, and every pool
                                plus the credit held by the card equals its limit
No grant from an empty queue    assertion at the grant
Order                           a read or completion is granted with no posted request
                                ahead, a released head has none ahead, and a head with
                                none ahead is released
Stale pipeline                  an eligible head stays eligible until its grant, when
                                no grant was made in the two cycles before
Fairness                        a posted head is passed by at most NP depth + 1 older
                                entries, a read or completion head by at most one, and
                                a VC1 head with credit by at most one VC0 grant
Deadlock                        from every state a state with all queues empty and all
                                credits returned is reachable (order run only)
Coverage                        nine cover properties, each of which must be reached
==============================  ========================================================

The fairness bound on a VC1 head, with the two pipeline stages and the two
stall cycles, grants a VC1 head that has a credit and a free waiting place at
most seven cycles later, inside the nine cycles that the trigger budget
allows (Root Card Specification, section 9.3).


3 Runs and Results
==================

No run holds every feature together. A run with reads, triggers and the
lossy link at the sizes of section 1.2 reached 23 million states and did
not finish its deadlock pass within 240 s, and one with reads, triggers,
loss and link down passed 27 million states within 272 s, so the features
are spread over the runs in the next table. Writes are present in every
run but the two-slot runs. The figures are those of one ``make model`` with
the default of four threads (grant_order from a run of its own after the
age order went into the model), on a machine shared with other jobs (load
average about 20 on 15 cores). The time is the checking time that the
verifier reports, and generating and compiling each verifier added about
7 s.

==================  ===============================================  ==========  ===========  ====
Run                 Features                                         States      Rules fired  s
==================  ===============================================  ==========  ===========  ====
link_order          reads, card reads of the host, lossy link        1,248,560   7,084,459    26
link_trigger        slot triggers, lossy link                        1,363,068   9,083,592    31
link_down           reads, card reads, slot triggers, link B down    2,828,491   15,175,595   54
link_requester      reads, slot triggers, link A down                1,264,302   6,701,462    33
link_sources        slot and host triggers, link B down              99,820      474,820      2
link_lossy_down     reads, lossy link B that goes down               1,033,234   6,447,562    16
link_lossy_trigger  slot triggers, lossy link B that goes down       3,099,050   23,627,484   53
link_read_trigger   reads, slot triggers, lossy link, VC0 window 1   6,236,907   44,011,185   125
link_two_egress     two slots, input NP 1 place, egress NP 2         1,933,553   7,447,698    25
link_two_input      two slots, input NP 2 places, egress NP 1        1,934,641   7,659,978    27
grant_order         posted, 2 reads, completion, deadlock check      1,054,257   9,659,010    196
grant_channels      posted, read, 2 VC1, no deadlock check           1,408,878   21,742,494   76
==================  ===============================================  ==========  ===========  ====

Every run passed, and every cover property was reached in every run. The
whole target took 12 min 2 s. The longest run, link_read_trigger, took
125 s here, and 152 s and 241 s in two earlier runs of the same
configuration on the same machine under other loads, so it stays under the
five-minute limit of ``run_model.sh`` with a small margin when the machine
is busy. The final deadlock pass of rumur gained little from more threads,
and it takes most of the time of grant_order and link_read_trigger. The
channel run of the pipeline model with its deadlock
check also passed, in 373 s on two threads, which alone is past the
budget, so ``make model`` runs it with the safety properties only.


4 Self-Test
===========

Every variant in the next table changes one design rule through a constant
of the model, and ``make model-selftest`` fails unless the run reports the
named error. An error run stops at the first error, so it runs on one
thread, which makes the reported error and its state count the same in
every run. An earlier run on four threads of the one-stall variant without
the eligibility watch reported a grant without credit, and runs on two
threads and on one report a grant from an empty queue. Both follow from the
stale eligibility.

===============================  ================================================  =====================================================
Variant                          Rule changed                                      Error reported
===============================  ================================================  =====================================================
bad_link_epoch_first_piece       granted count advances at the first piece         completion passed a posted write
bad_link_vc1_credit_at_crossbar  VC1 credit and host place free at the crossbar    VC1 egress queue holds one TLP per source at most
bad_link_one_waiting_place       one waiting place, link layer ignores VC1         VC0 TLP started while a trigger waited
bad_link_vc0_blind_to_vc1        a place per channel, link layer ignores VC1       VC0 TLP started while a trigger waited
bad_link_shared_place            one waiting place, link layer holds VC0           deadlock
bad_link_card_keeps_completion   card keeps its completions across a link down     completion matches no forwarded request
bad_link_card_keeps_dropped      as above, unmatched completions dropped           old completion answers a new read
bad_link_receive_kept            receive queue kept at link down                   completion matches no forwarded request
bad_link_no_dead_entries         requester's entries not marked dead               a forwarded read is outstanding at its requester
bad_link_dead_tag_moves          read with the tag of a dead entry moves on        second read forwarded for one tag
bad_link_initfc_early            slot trains while its VC1 TLP waits               slot A VC1 credit returned twice
bad_link_read_passes_input       read moved before a write ahead of it at the      read returned data older than the last write
                                 input                                             before it
bad_link_completion_waits        completion head waits for an older read blocked   deadlock
                                 on credits (two-slot egress run)
bad_link_completion_first        completion head before an older read that can go  a completion passed an older read that could go
bad_link_input_in_order          input moves its kinds in arrival order            deadlock
                                 (two-slot input run)
bad_grant_one_stall_cycle        one stall cycle after a grant                     eligibility withdrawn without a grant
bad_grant_one_stall_unwatched    as above, eligibility not watched                 grant from an empty queue
bad_grant_return_lost            a return in the cycle of a decrement is lost      counter and card-held credit add up to the limit
bad_grant_epoch_first_piece      granted count advances at the first piece         a released head has no posted request ahead of it
bad_grant_release_not_kept       head compared every cycle, nothing kept           a head with no posted request ahead of it is released
bad_grant_posted_first           posted head first inside VC0                      only older entries pass an eligible VC0 head
===============================  ================================================  =====================================================

All twenty-one variants reported their error, in 4 min 14 s for the whole target. The run script also fails a run
that reports another error than the one expected, that reaches the time limit
of 300 s, or whose output holds no state count, and a run given a wrong
expected text was seen to fail.


5 Counterexamples and Rules
===========================

Each counterexample below is given in short, with the rule adopted and the
directed case of the RTL testbench that repeats it (Protocol Cases for the
RTL Testbench).

5.1 Granted Count at the First Piece
------------------------------------

Slot A posts a write, the card's read of the host is answered and its
completion is queued behind the write, and the first piece is granted. The
completion is then eligible, is granted before the second piece and reaches
the card with a posted piece still ahead of it. The pipeline model shows the
same with a read committed three cycles after a split write. The granted
count advances at the last piece (Root Card Interfaces, section 3.3). Cases
proto_split_last_piece and proto_split_4k.

5.2 VC1 Credit Released at the Crossbar
---------------------------------------

The host sends three triggers before link B grants the first. Each frees the
host's place as it enters the crossbar, and the VC1 queue of link B holds
three transfers of two sources. A VC1 credit, and the host bridge's VC1
place, return only when the transfer is granted from its egress queue or
discarded there (Root Card Specification, section 6.1). Case
proto_vc1_release.

5.3 One Waiting Place
---------------------

Slot A posts a write and sends a trigger. The write is granted into the only
waiting place, the trigger reaches the head of the VC1 queue with a credit,
and the write then starts on the wire ahead of it. If the link layer instead
holds VC0 back while the trigger waits, no rule is enabled any more, because
the trigger cannot be granted while the write holds the place. Each channel
has its own waiting place (Root Card Specification, section 5). Case
proto_trigger_granted_vc0.

5.4 VC0 Started While a Trigger Is Eligible
-------------------------------------------

With a waiting place per channel, the write of section 5.3 is granted before
the trigger becomes eligible and starts on the wire while the trigger waits
at the head of its queue. The model has no time, so it checks the rule in a
strong form: no VC0 TLP, new or replayed, starts while a VC1 TLP waits in its
place, is being replayed, or is at the head of its queue with a credit. The
specification lets a VC0 TLP start within the grant window and counts the
window in the trigger budget (Root Card Specification, sections 5 and 9.3),
which section 2.3 bounds at seven cycles. Both forms keep a VC0 replay from
holding a trigger back. Cases proto_trigger_granted_vc0 and
proto_trigger_replay.

5.5 Completions Kept by the Card
--------------------------------

Slot A reads card B, the read is forwarded and reaches the card, and link B
goes down, so slot A receives a Completer Abort. Link B trains again and the
card sends the completion it still owed, which matches no forwarded request.
When unmatched completions are dropped, as the RTL drops and counts them, a
longer trace has slot A read again with the same tag first, and the old
completion answers the new read. The root cannot tell such a completion from
a good one, so the slot card must discard everything it owes when its link
goes down, as a reset of its transaction layer, and the slot-card model of
the testbench does the same (Root Card Specification, section 6.5). Case
proto_card_flush.

5.6 Receive Queue Kept at Link Down
-----------------------------------

The card's completion waits in the receive queue of link B when the link
goes down. The Completer Abort covers its bytes, and the completion then
leaves for the crossbar with no entry left to match. The receive queues of a
link are discarded when it goes down (Root Card Interfaces, section 2.5), and
a completion updates the table in the same step in which it leaves the
receive queue, so the abort covers exactly the bytes not yet passed on. Case
proto_card_flush.

5.7 Entries of a Requester Whose Link Retrains
----------------------------------------------

Slot A reads card B, the read is forwarded, and link A goes down. The card
behind link A forgets the read, but the table of link B keeps a live entry
for it, and a new read of slot A with the same tag would take its
completion. Every entry of that requester is marked dead, its completions are
discarded, and a new request with the same requester ID and tag waits at its
input until the entry retires (Root Card Specification, section 6.2). Case
proto_requester_retrain.

5.8 VC1 Credit After a Slot Retrains
------------------------------------

Slot A sends a trigger, which waits in the VC1 queue of link B. Link A goes
down and trains again, and its InitFC gives slot A its VC1 credit back. When
the old trigger is granted, its credit is returned a second time, so slot A
can have two VC1 transfers inside the root and an egress VC1 queue can hold
seven. The root cannot advertise the credit as already used, because a VC1
header credit of zero in an InitFC means infinite. Discarding such a
transfer at link down would also keep the count, but would lose a trigger
that was already acknowledged. The model checks the rule that link A holds
its flow-control initialization while a VC1 transfer of slot A waits in an
egress queue. The RTL completes the initialization and instead holds slot
A's next VC1 transfer at its ingress until the old transfer's release, which
returns no credit (Root Card Specification, section 6.1). The model does not
check that rule. Case proto_vc1_initfc.

5.9 One Stall Cycle
-------------------

A split write is committed, and its first piece takes both data credits in
cycle 4. The link layer takes it in cycle 5, and in cycle 6 the eligibility
registered before the decrement grants the second piece with no data credit.
With the eligibility watch on, the variant is reported as early, as an
eligible head that loses its eligibility without a grant. Two stall cycles
after every grant keep the stage 2 register from acting on a count older
than the last decrement. Case proto_grant_stall.

5.10 Credit Return Lost in the Cycle of a Decrement
---------------------------------------------------

After a split write and a read, an UpdateFC-P arrives in the cycle in which
the second piece is granted. A counter that takes either the decrement or
the return loses the return, and the pool stays one credit short for good.
The limit and the consumed count are separate registers and both take effect
in that cycle (Root Card Interfaces, section 7). Case proto_return_with_grant.

5.11 Epoch Aging
----------------

A completion whose epoch has been reached waits for a CPLH credit while
three posted writes are granted past it. With epochs modulo 4, a fourth
committed write brings its epoch back into the window of ungranted posted
requests, and the completion is no longer eligible although nothing is ahead
of it. Once the sources stop it would wait for ever. The same happens after
as many writes as the epoch counter can count. Release is therefore kept:
in every cycle stage 2 compares only the first unreleased entry of each
non-posted and completion queue, sets its released flag when its epoch lies
outside the window (granted count, enqueued count], and never compares a
released entry again. Entries behind it have later epochs and cannot age
while unreleased. Entries released one per cycle age by at most one posted
grant every three cycles, so the epoch counters need more values than the
depth of the posted queue plus the depth of the non-posted queue. Case
proto_epoch_age.

5.12 Posted Head First
----------------------

Two reads and then a split write are committed. The first read is granted,
and when its credit returns the second read is eligible, but a posted-first
arbiter grants both pieces of the later write past it. A steady stream of
writes would starve the read. A released non-posted or completion head was
always committed before the posted head, so granting it first is exactly the
rule "committed earliest" of Root Card Interfaces, section 3.3, between
those queues. Between a non-posted and a completion head the model grants
the one committed first, and its broken variant bad_grant_age_order, which
grants the read past an older completion, is caught. Case
proto_oldest_first.

5.13 Completion Behind a Blocked Read
-------------------------------------

Slots A and B read each other with four reads each. At each egress a read
of the other slot waits at the head of the non-posted queue for the NPH
credit that the card holds for the read before it, and a completion
committed after that read waits behind it. The card's completion of the
read it holds waits for the card's crossbar input, whose completion waits
for the completion place of the other egress, and that place holds the
completion that waits behind the other read. If a completion head waits for
an older non-posted head that is blocked on credits, no rule is enabled any
more. A completion head passes a non-posted head that is blocked on credits
(Root Card Specification, section 6.4). The egress non-posted queue needs
two places, so that the waiting read can be committed before the card
takes the read ahead of it. With three reads per slot, or with one place,
the cycle of waits cannot close. Case proto_two_slot_egress.

5.14 Kinds of an Input in Arrival Order
---------------------------------------

The same two slots, with two places in each crossbar input's non-posted
queue and one in each egress non-posted queue. A card's completion reaches
its crossbar input after a read of the same slot that cannot move, because
the other egress's non-posted queue is full and its head waits for the
credit held by the other card. An input that moves its transfers in arrival
order holds the completion behind that read, and both slots stop. With one
place in each input's non-posted queue, or three reads per slot, the cycle
of waits cannot close. A
completion never waits for a non-posted request of its input (Root Card
Specification, section 6.4). The model keeps the three kinds of an input
apart, and posted transfers are left out of these runs, so the order
between posted transfers and completions of one input is not checked here.
Case proto_two_slot_input.

5.15 Completion Before an Older Read
------------------------------------

A read and then a completion are committed at one egress, and both can be
granted. A static priority for completions grants the completion first. The
head-order check reports it, because a steady stream of completions would
starve the read. The head committed first is granted (Root Card
Specification, section 6.4). Case proto_oldest_head.

5.16 Read Ahead of a Write at the Input
---------------------------------------

Slot A writes card B and then reads the same address. If the crossbar moves
the read while the write still waits at the input, the read is committed at
the egress with no posted request ahead of it, passes the write and returns
the data before it. A non-posted request or completion of an input is
committed only after every posted transfer that the input took earlier on
its channel (Root Card Specification, section 6.4). Case
proto_input_posted_first.

5.17 Loss, Link Down and Triggers Together
------------------------------------------

The runs of reads with link B lossy and going down, of slot triggers with
link B lossy and going down, and of reads with slot triggers on a lossy link
found no counterexample. A read lost on the wire, waiting for replay or
already executed by the card is answered with one Completer Abort for its
bytes outstanding, a trigger in the replay buffer at a link-down releases
its credit once, at its grant, and a read replayed between two triggers is
executed once. Cases proto_lossy_link_down, proto_lossy_trigger_down and
proto_read_trigger_replay repeat these collisions on the RTL.


6 Decisions
===========

The models send Naks by the rules of Root Card Specification, section 5.
The points below are not fixed by the specification. The models take them
as follows.

1. A duplicate TLP is acknowledged unless a Nak is pending, as in PCIe.
2. The replay timer may expire at any time while TLPs are unacknowledged,
   including while their Ack is on its way, so spurious replays are covered.
3. Both ends see a link down before either trains again, because training
   needs both.
4. A completion that matches no forwarded request is an error of the model.
   The RTL drops and counts it, and section 5.5 shows that this alone does
   not protect a new request.
5. The crossbar commits at most one VC0 entry per output per cycle, so a
   non-posted entry never commits in the cycle of a posted one that it must
   count.
6. At most one UpdateFC reaches the assembler per cycle, and an UpdateFC-P
   may return header and data credit together.
7. In the two-slot runs a card advertises infinite completion credit, as a
   PCIe endpoint must, so a completion at an egress is blocked only by the
   order rules.
8. A request queued at an egress and a forwarded one are treated alike for
   link-down answers, dead marking and tag matching, so the crossbar may
   enter a request in its output's table when it commits there.

7 Left Out
==========

The message model leaves out the replay count and Recovery, the AOS and its
extended form, ECRC and poisoning, the change of maximum payload at link-up,
VC1 non-posted requests, the host completion timeout, more than one input
competing for an output, and completions that the root splits. UpdateFC
losses are not modelled, because an UpdateFC carries the cumulative limit and
its successor repairs a lost one. Loss and link down are checked together
with reads and with slot triggers, but never with card reads of the host nor
with reads and triggers in one run, and reads with triggers on a lossy link
are checked with a VC0 replay buffer of one TLP. Both links never go down in
one run. The two-slot runs leave out writes, loss, link down, the link
layer and the data of the reads, and each of their two rules is checked at
its own queue depths, because a run with two places in both non-posted
queues needs five reads per slot and did not finish within the time limit
(more than 47 million states).

The pipeline model leaves out seven of the twelve pools (NPD and CPLD of
VC0, and all pools of VC1 but PH), the link layer beyond its waiting places,
link down, and the ECRC tree beside the loop. It does not check the claim
that the two stall cycles cost no throughput. Completions and VC1 are
never checked in one run, and the deadlock check of the channel run is not
part of ``make model``.
