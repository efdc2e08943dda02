=============
Design Review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. A second review
of the revised plan followed. Every fault that was shown with a failing case is
listed below with its severity, the fix or the reason for none, and the test or
run that covers it. The rules adopted are written into the Root Card
Specification, and the recomputed budgets are in its section 9.

1 Findings of the First Review
==============================

The findings of the first review are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Two slots trigger a third while it receives 256-byte writes. The second
       trigger waits for the VC0 TLP on the wire, the first trigger and the VC0
       TLP that the weights let through between them, 5.98 us in all.
     - serious
     - Weights of one TLP for VC0 and eight for VC1, so a waiting VC1 queue
       drains first. VC1 TLPs carry at most one DW, and each slot link has one
       VC1 header credit.
     - Top-level test of all five links at full bulk load with simultaneous
       triggers from every slot and the host, measured pin to pin.
     - not built yet
   * - 2
     - A Nak makes the egress link replay VC0 while a trigger holds the next
       sequence number, so the trigger follows one replayed TLP (5.07 us) or a
       whole replayed window (up to 14 us).
     - serious
     - VC1 has its own sequence space and replay buffer, Ack and Nak name the
       space, and a VC1 TLP goes between replayed VC0 TLPs.
     - Top-level test that corrupts a VC0 LCRC on the egress link while a
       trigger waits, and the message model with a lossy link and both spaces.
     - message model and link-layer unit test pass; the top-level traffic
       run top_trigger_replay has the card answer one VC0 TLP with a Nak and
       times a trigger pushed during the replay, 2759 ns from push to END at
       the card (limit 3000 ns); the Ethernet side is not built, so it is not
       measured pin to pin
   * - 3
     - A 256-byte write split at a 128-byte maximum payload lets a later read
       pass its second half and return stale data. A change of the maximum
       payload with writes queued leaves completions waiting for ever.
     - serious
     - The posted epoch counts requests, the granted count advances at the
       last piece, the crossbar counts a posted transfer at its commit, and
       the maximum payload is latched at link-up.
     - Ordering model-checked at the smallest colliding size, and a top-level
       case of a write split by payload and by a 4 KB boundary, read back
       with its second half starved of data credits.
     - both models and the transmit assembler unit test pass; the top-level
       traffic run top_split_starved plays this case through the lanes and
       pins and matches the reference model bit for bit
   * - 4
     - A card is pulled after returning 1 KB of a 4 KB host read while another
       slot's read waits in its queue. Both requesters wait for ever, and the
       host never retries an acknowledged frame.
     - serious
     - Each egress port keeps a table of forwarded non-posted requests. At
       link-down every queued or tabled request gets a Completer Abort for its
       bytes outstanding, and host reads have a completion timeout.
     - Top-level test that pulls a card mid-read and mid-write in each
       direction and checks that every requester is answered and the other
       links lose and reorder nothing.
     - not built yet
   * - 5
     - Centring can leave the sampling point 21 taps from the end of the
       delay range. A one-bit wrap takes about 83 tap moves, which a core_clk
       handshake would spread over about 15 AOS periods while live data is
       sampled on the bit edge.
     - serious
     - The delay and slip controller runs in gear_clk, centres on the eye
       nearest mid-range, and wraps by one bit with a one-bit slip inside an
       extended AOS requested by DLLP.
     - Bring-up testbench drift test, every pair drifted through at least one
       wrap in each direction with no pattern error.
     - passes (short suite: links 0 and 4; long suite: all links)
   * - 6
     - Four 256-byte TLPs take 7.9 us, so a 2 us coalescing timer fires on
       every TLP and each carries 18 bytes of DLLPs, for 84.9% of payload, or
       82.7% with a second credit type.
     - serious
     - Acks and UpdateFCs are coalesced per 1 KB received with a 10 us timer
       for a quiet link, which gives 87.08% with two credit types, the AOS and
       the extended AOS at its worst rate.
     - Full-length Verilator run of all five links both ways at 256-byte
       payloads with peer and host traffic, reporting MB/s per direction.
     - not built yet
   * - 7
     - A 1,518-byte bulk frame committed just before a 64-byte trigger frame
       delays the trigger by 4.6 us inside the root, and for ever when the
       bulk frame's target has no credits.
     - serious
     - The MAC steers trigger frames by record type into their own FIFO,
       which the bridge serves first on VC1. Bulk frames are paced by the
       host's window on BACK, which never holds a trigger frame, and the
       root sends no pause frame unless MAC_CONTROL[0] is set.
     - Top-level test sending a trigger frame right behind a maximum-size
       bulk frame to a slot without credits, measured from the RGMII pins;
       top-level host run with a card that returns its credits late.
     - not built yet
   * - 8
     - A committed 1,518-byte frame, our own frame finishing, the pause frame
       and a host frame already started need 4,625 bytes of receive FIFO
       against 4,096.
     - serious
     - The bulk receive FIFO is 16 KB in eight EBR. The host's bulk window is
       derived from its room, and the pause threshold, used only with
       MAC_CONTROL[0] set, with the PHY figures marked as assumed.
     - Top-level test of the host writing at line rate into a slot that peer
       traffic saturates, with no frame dropped.
     - not built yet
   * - 9
     - Claim that the left PLL reaches banks 2 and 3 only through fabric,
       because the right-side edge-clock inputs take only right-side sources.
     - none
     - Not a fault. The left bridge's ECLKSYNC drives the global bridge net,
       which feeds edge clock 1 of both right-side banks. A right-side PLL
       with the same settings is the fallback.
     - Bring-up image placed and routed, with no edge clock routed through
       fabric.
     - run: nextpnr routes the bridge but leaves out its mode bit (run 01);
       the flow now adds the bit before ecppack and checks it in the
       unpacked bitstream, banks 2 and 3 take the link PLL through the
       bridge, and every edge-clock pin traces to dedicated routing (run 09)

2 Cases of the Second Review
============================

The cases of the second review all held for the revised plan. They are given
in the next table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - With one waiting place after the arbiter, a VC0 TLP granted behind the
       one on the wire keeps a trigger from being granted, so the trigger waits
       for both (6.09 us). During a VC0 replay of about 2.3 KB that TLP holds
       the place for about 16 us.
     - serious
     - A waiting place per channel. VC1 is granted while the VC0 place is full,
       and a waiting VC1 TLP goes first at every packet boundary, including
       those of a VC0 replay. The recomputed worst case is 4.546 us.
     - Top-level test with a VC0 TLP in its waiting place and a Nak starting
       a replay when a trigger arrives, measured pin to pin, and the message
       model with a waiting place per channel.
     - message model passes, and fails with one shared place; link-layer
       unit test passes; top-level run top_trigger_replay times a trigger
       during a VC0 replay (2759 ns from push to the card), but not with a
       TLP held in the VC0 place at the moment of the Nak, and not pin to pin
   * - 2
     - Bulk write frames 10, 11 and 12 wait in the bulk FIFO when the host
       sends trigger frame 13, which the bridge reads first. Rejecting it as
       out of order misses the trigger bound. Accepting it makes 10 to 12 look
       like duplicates, and a cumulative acknowledge of 13 loses three writes
       without notice.
     - serious
     - Trigger records have their own sequence space and acknowledge,
       separate from the bulk records.
     - Top-level test sending a trigger frame while bulk frames wait in the
       bulk FIFO, checking every write and the trigger bound, and the message
       model with host triggers.
     - not built yet
   * - 3
     - Slot 0 has a read with tag 5 outstanding at a slow slot 1 when link 0
       loses its clock and retrains. Card 0 then reads slot 2 with tag 5.
       Slot 1's old completion arrives after link 0 is up, is routed by
       requester ID and is taken as the answer to the new read.
     - serious
     - At link-down, every entry of that requester in the other ports' tables
       is marked dead. Completions that match a dead entry are discarded, and
       a new request with the same requester ID and tag waits at its input
       until the entry retires.
     - Top-level test of exactly this sequence with the old completion held
       back until link 0 is up, and a reference model case.
     - message model and reference model pass; crossbar and top-level test
       not built yet
   * - 4
     - Link 3 is in Recovery, so four slots' triggers sit in its egress VC1
       queue. Their credits return when they leave for the crossbar, each slot
       sends two more, and the queue sized for six overflows and loses
       acknowledged triggers.
     - serious
     - A VC1 credit returns only when its TLP is granted from the egress
       queue or discarded there, and the host bridge frees its VC1 place at
       the same point.
     - Top-level test of four slots sending three triggers each to a link in
       Recovery, with an assertion that the egress VC1 queue never exceeds
       six, and the message model.
     - message model passes, and fails with the credit returned at the
       crossbar; crossbar and top-level test not built yet
   * - 5
     - The returned clock is sampled twice a period. With a 55/45 duty cycle,
       a first sample within 0.21 ns after the rising edge leaves both samples
       high, so a healthy clock reads constant and the link stays in Detect,
       or drops out of L0 when drift reaches that phase.
     - serious
     - In Detect the clock pair's delay is swept over all taps and a toggle
       at any tap is accepted. The clock pair is then centred and tracked like
       a data pair, with its loss detector masked while its delay moves.
     - Bring-up testbench with a 55/45 returned clock at every phase, and the
       gear unit test of the clock pair.
     - passes (top-level duty test and gear unit duty test)


3 Review of the Unit Reductions
===============================

The units of a link were rebuilt for size (runs/07-product-image-full-size.md),
and the changes were reviewed in the same way against the requirements and the
specification. That review left out the pair controller's LFSRs and eye
finder, os_rx, the link registers, the LTSSM, the transmit header build, the
mutant lists and every place-and-route figure. The findings are given in the
next table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - The link layer refreshes every finite UpdateFC each 30 us, six of them
       at 9 bytes, about 1.25% of the wire, which the payload budget of
       section 9.2 leaves out. With 256-byte writes both ways the share is
       86.0% with an AOS every 256 us, but 84.0% (120.9 MB/s against 122.4)
       at an AOS interval of 45 us, which section 9.2 allows.
     - moderate
     - Add the refresh to the budget and raise the AOS interval floor to
       77 us, or refresh only the types whose limit has moved since link-up.
       Adopted: a type's refresh timer restarts on each of its UpdateFCs and
       idle types refresh after 96 to 112 us (section 4, case 5).
     - A full-rate top-level run at an AOS interval of 45 us that measures
       the payload share, and a refresh row in scripts/budget.py.
     - refresh row in budget.py, 85.04% at the new floor of 53 us; the
       link-layer unit test refresh catches a mutant of each part of the
       rule; the full-rate run is not built
   * - 2
     - The VC0 credit round trip of section 9.4 allows 0.2 us for an entry to
       leave the receive queue. A 256-byte posted entry takes about 109
       cycles (1.51 us) from its pick to its credit limit moving, so the round
       trip is 18.30 us and the posted class needs 2,920 of its 8,192 bytes.
     - minor
     - Correct the term of section 9.4 and the sentence of section 6.1. The
       buffers still hold 2.8 times what the round trip needs.
     - A receive unit case that measures a 64-DW posted entry from pick to
       limit, and the budget row.
     - fixed: sections 6.1 and 9.4 count 109 cycles (1.514 us), the round
       trip is 18.30 us and no class size changes; the receive unit test
       fails above 109 cycles
   * - 3
     - SOURCE_DESC and SOURCE_SEED now keep their values through a core reset,
       while section 7.2 said every register returns to its reset value. A
       push in the first access after a core reset queues the old
       descriptor.
     - minor
     - The exception is stated in section 7.2.
     - A top-level reset test with a push in the first access after a core
       reset.
     - specification fixed, test not built
   * - 4
     - After Recovery the card replays a TLP whose STP arrives with a code
       error. The root hunts for a start through the whole TLP and counts no
       framing error; the TLP is recovered by the next Nak or the replay
       timer as before, and only CODE_ERRORS shows the event. A far end that
       sends columns without a start after Recovery is never counted.
     - minor
     - Count an END or EDB seen while hunting after the first, because a cut
       tail has exactly one.
     - A receive unit case with a corrupted first STP after Recovery.
     - fixed: a second END or EDB, or one after a code error, while hunting
       counts one framing error (section 5); receive case hunt fails on the
       RTL before

4 Review of the Plan's Revision
===============================

The revision of the plan after the first full-size runs (area budget per
unit, product and bring-up images, regions by side, one link PLL and the
rules of its section 12.6) was reviewed in the same way. The review worked
the EBR rows of the device, a corrupt descriptor, a trigger stream against
the AOS, two slots reading each other and the UpdateFC refresh through the
revised plan. Its cases are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - The EBR lie in four rows (y = 22, 46, 70 and 82) with 28 left of the
       centre in each. Three equal stacked bands on the left each span a
       third of the die height, so the lowest band holds row 22 alone and
       the middle one row 46 alone: 28 EBR each, against 32 that a left link
       uses without its traffic port. The placer then takes the missing
       blocks from another band, and a link's RAM paths cross the die, as
       the worst path of a first run 07 attempt crossed 43 columns.
     - serious
     - Each left region is drawn around its EBR rows as a union of
       rectangles, and the left links reach past the centre line
       (doc/floorplan.rst).
     - scripts/gen_regions.py checks every region's EBR and logic cells
       against the device and fails on a region with fewer EBR than its
       units use (tests/test_regions.py); scripts/check_placement.py on the
       routed image.
     - the region table passes the check and the bad tables fail it; no
       product image has been routed with the regions yet (runs/09)
   * - 2
     - A double-bit error in a VC0 descriptor of the store cannot be
       poisoned. The queue acts on the corrupt fields, and an epoch of 103
       read as 127 holds every later completion of that link for good.
     - serious
     - Descriptors under SECDED in the same four EBR; a double-bit error is
       a link error that takes the link down as at a card removal.
     - Transmit unit runs store_ecc and store_fail; top-level run
       traffic_top_store_fail, where the other four links deliver every TLP
       against the model.
     - passes. The queues' epochs and read marks are held in LUT RAM beside
       each queue, outside the EBR store, and have no ECC
   * - 3
     - A VC0 write starts, an extended AOS is requested just after, and five
       triggers queue behind it. Each trigger goes first at a boundary, so
       the extended AOS waits for the write and the triggers, and the last
       trigger leaves 6.09 us after its arrival.
     - serious
     - An AOS that is due goes at the next packet boundary after the VC1
       TLPs waiting there, and no VC0 TLP starts while an AOS is due
       (Root Card Interfaces, section 3.5).
     - Lane core unit test aos; top-level trigger run under full load.
     - the unit test fails on the RTL before the rule (no AOS in 80 us of
       triggers, an extended AOS 7,333 cycles after its request) and passes
       after it (every AOS within 1.43 us); the long peer trigger run gives
       at most 4,776 ns over 1,040 triggers, with an extended AOS requested
       on the egress link, above the 4.596 us of section 9.3 (section 5,
       case 1)
   * - 4
     - Two slots read each other with their non-posted credits tied up. A
       completion waits behind a non-posted head blocked on credits at the
       egress, or behind a non-posted request of its own input, and neither
       read can finish.
     - serious
     - A completion always passes a non-posted head blocked on credits, and
       between two heads that can both go the one committed first goes; at
       a crossbar input a completion never waits for a non-posted request.
     - Message model runs link_two_egress and link_two_input with their
       broken variants; grant-pipeline model with bad_grant_age_order;
       transmit unit runs grant_rule and grant_rule_fast; a top-level run
       with the crossbar.
     - both model runs pass and both broken variants deadlock at four reads
       a slot; the unit runs fail on the two mutants; the top-level run
       with the crossbar in place is not built; the peer runs read between
       slots with unlimited card credits only
   * - 5
     - Four idle credit types refreshed every 10 us cost 3.6 MB/s, which
       leaves 85.2%, and the third channel's idle types would take the
       share under 85%.
     - moderate
     - A type's refresh timer restarts on each of its UpdateFCs, idle types
       refresh after 96 to 112 us, and the first UpdateFC of each type goes
       when flow-control initialization ends. The AOS interval floor rises
       from 45 to 53 us.
     - Refresh row of scripts/budget.py for seven idle types; link-layer unit
       test refresh; a full-rate top-level run.
     - budget.py passes at 85.04% and fails at 45 us; the unit test catches
       a mutant of each part of the rule; the long peer rates run carries
       128.08 MB/s from every card and 126.45 MB/s to it at an AOS interval
       of 256 us, writes only (section 5, case 6)

5 Review of the Product Integration
===================================

The changes made to bring the complete product together were reviewed in
the same way: one RAM for the receive headers and payload with a 4 KB
completion class, two register stages on every crossbar port, VC1 messages
routed at their crossbar input, and the Recovery mark of the training sets.
The review worked the trigger path, the card's VC1 credits, the crossbar
table, the host's completions, the active credit types and a late Recovery
rescan through the revised documents. One case was run in a scratch
testbench of the lane unit's ordered-set sequencer, and the rest is
arithmetic. Its cases are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - The link layer raises its VC1 pending flag two cycles before the
       granted VC1 TLP's STP column reaches the lane unit. A set that falls
       due at a boundary inside that gap closes the VC1 window with an idle
       column and goes first, so a trigger can wait for a VC0 TLP and an
       extended AOS. With four triggers ahead that is 6.14 us, and 6.60 us
       with six. The same gap can open between two VC1 TLPs of one burst.
     - serious
     - The link layer keeps a TLP pending from its VC1 grant, or from its
       choice of a TLP of either channel, until the lane unit takes the STP
       column, and chooses no VC0 TLP while the lane unit reports a set due
       or under way. The lane unit starts a set only with nothing pending,
       or once six VC1 TLPs have gone in its window.
     - Link unit test set_order (os_tx behind the link layer's transmit
       side) and its mutants; lane core unit tests aos and aos_late and the
       mutant aos_window_closed_by_idle; the short peer trigger run with 24
       extended AOS rounds swept over 2.4 us.
     - fixed in the link layer and the lane unit; set_order fails before
       the fix and passes after it on seeds 1 and 2; the short trigger run
       gives at most 5,276 ns before the fix and 2,860 ns after it; the
       long peer trigger run (worst 4,776 ns) came before the fix and was
       not repeated
   * - 2
     - The trigger budget assumes that egress VC1 TLPs never wait for the
       card's credits, and no document asks a card to advertise enough. A
       card that advertises one VC1 posted credit, as the root does, holds
       a second trigger until its UpdateFC returns, 6.08 us in all.
     - moderate
     - A card advertises infinite VC1 posted credits, or at least 23 (the
       VC1 round trip of 5.04 us at 0.229 us a TLP), and the root flags a
       card that advertises fewer.
     - Transmit assembler unit tests vc1_credits_0 to vc1_credits_4, the
       vc1_credits test of the product run shared, and the flag check of
       every peer run's bring-up.
     - fixed; the flag is TL_STATUS bit 2 (specification sections 6.1 and
       8.3), and the trigger bound is given for cards that meet the rule
   * - 3
     - Each further VC1 transfer issued in the same cycle to another output
       adds about 2 cycles, so a trigger issued beside VC1 messages from
       four links and the host takes about 23 cycles (0.319 us) through the
       crossbar and its stages, against the 0.25 us of section 9.3.
     - minor
     - Measure it, then raise the allocation or issue VC1 from a pointer
       updated with the pick.
     - None yet.
     - open, not measured
   * - 4
     - The crossbar hands a read to a link only while more than 6 of its 16
       table entries are free, so 10 reads can be out. A 256-byte peer read
       holds its entry at least 7.67 us, and a slot reading at 122.4 MB/s
       needs 4 entries. Five slots reading peers get at most 334 MB/s in
       all, and with 4 KB reads the host's reads find no entry.
     - moderate
     - Size the table for 24 live entries plus the reserve, or keep the
       reserve per output, and state the read limit in the specification.
     - None yet; the peer rates runs carry writes only.
     - open
   * - 5
     - A card's completion to the host holds the card's one place for
       posted transfers and completions at its VC0 crossbar input until the
       host output takes it. With the host reading 4 KB from four cards, a
       card's writes to other slots move at about 58 MB/s.
     - serious
     - A place of its own for posted transfers at every VC0 crossbar input,
       so that a posted write passes a completion waiting for its output.
     - Run peer_combined, which misses 122.4 MB/s on every link with the
       host load added (109.2 to 122.9 MB/s).
     - open; the size of the fall is not simulated against this cause
   * - 6
     - With writes, reads and completions all active toward a card, four
       DLLPs go per KB and six types are idle, so the payload share at the
       AOS interval floor of 53 us is 84.37%. The floor must rise to 77 us.
       The reset value of 256 us gives 86.01%.
     - minor
     - Count the third active type in section 9.2 and raise the floor.
       Adopted: budget.py counts three active types and six idle ones, and
       sections 8.2 and 9.2 give a floor of 77 us.
     - budget.py share table: 86.01% (123.9 MB/s) at 256 us, shortest
       interval 76.2 us, 85.01% at 77 us; its floor check fails at 76 and
       53 us.
     - closed
   * - 7
     - When a card's Recovery rescan fails late, its Polling scan runs into
       the root's marked training sets for up to 11.6 us. Both ends still
       come back through Detect, within about 250 us, but the rule that a
       restarting end never scans training sets does not hold here.
     - minor
     - State the case in section 2.4 with its time to L0.
     - None yet.
     - open

The cases that held: the payload share with peer writes and the host at
256 bytes (86.01%, 123.9 MB/s, with the three active types of case 6) and at
128 bytes (78.57%, 113.1 MB/s, which
matches the 111.7 to 114.5 MB/s of the long peer run); the 4 KB completion
class at full rate, 1.39 times the 2,953 bytes of the credit round trip with
the crossbar's route pass and the stages added; the header credits; the
port stages' throughput (73 cycles for a 256-byte transfer against 1.979 us
on the wire); the five-cycle input flush, which drains a started transfer;
the VC1 queue depth ahead of a trigger (at most 4 queued and 1 waiting);
and rows 1 and 2 of the Recovery mark's cases in section 2.4, worked in
time.
