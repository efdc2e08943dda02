=======================
Root Card Specification
=======================

The root card bridges the host's Gigabit Ethernet into the instrument
backplane and switches transactions between five slot links. It is built on
one LFE5U-85F in the caBGA554 package at speed grade 7. Each slot link carries
a PCIe-style transaction layer and data link layer over source-synchronous
LVDS. A link has three data pairs and one clock pair in each direction, each
pair runs at 480 Mb/s with 8b/10b coding, and a direction carries 144 MB/s of
decoded bytes. The root forwards its 240 MHz edge clock to every card, the card
transmits on that clock, and the root aligns every receive pair to its own edge
clock with an input delay, so no receive clock domain exists on the root.

Two images are built from one source. The bring-up image holds the whole I/O
ring, training and pattern checkers on every link, the slot sideband and
register access over JTAG, and it holds the PHY in reset and the flash
deselected. The product image adds the transmit assemblers, link layers,
receive paths, the crossbar, the Ethernet MAC, the host bridge and the flash
controller. Rules given for the product apply to those units and are not
present in the bring-up image.

Field layouts of TLPs and DLLPs, the crossbar port, the link layer interface
and the register bus are defined in Root Card Interfaces. Pins and banks are
given in the Pin and bank plan, and clocks and resets in the Clock and Reset
Plan.


1 Link Format
=============

1.1 Symbols
-----------

Every lane is 8b/10b coded as in PCI Express and IEEE 802.3, with its own
running disparity that starts negative. A code group is held as bits
[9:0] = {j,h,g,f,i,e,d,c,b,a}, and bit 0 (a) goes on the wire first. The
special symbols are listed in the next table.

======  =======  ====================================================
Symbol  Code     Use
======  =======  ====================================================
COM     K28.5    ordered set start, AOS body, Detect and scan pattern
ALN     K28.0    second symbol of an AOS
ALX     K28.4    second symbol of an extended AOS
STP     K27.7    TLP start
SDP     K28.2    DLLP start
END     K29.7    packet end
EDB     K30.7    nullified packet end
PAD     K23.7    fill and idle
======  =======  ====================================================

TS1 and TS2 are identified by D10.2 (4Ah) and D5.2 (45h).

1.2 Lanes and Columns
---------------------

A column is one symbol on each of the three lanes at the same symbol time, so
a link sends 48 million columns a second. Packet bytes are striped, byte k on
lane k mod 3. Every packet and every ordered set starts on lane 0 of a column,
and a packet is filled with PAD to a whole column. An ordered set is sent on
all three lanes in the same columns, with the same symbols except the LANE
field of TS1 and TS2. An idle column is PAD on every lane.

1.3 Ordered Sets
----------------

The ordered sets are given in the next table, with the symbols that each lane
carries.

============  =======  ===================================
Set           Columns  Symbols on each lane
============  =======  ===================================
TS1           8        COM, LINK, LANE, CTRL, 4 x TS1 ID
TS2           8        COM, LINK, LANE, CTRL, 4 x TS2 ID
AOS           24       COM, ALN, 22 x COM
Extended AOS  95       COM, ALX, 93 x COM
============  =======  ===================================

LINK is the link number 0 to 4 as a D symbol, or PAD while it is not yet
assigned. LANE is the lane number 0 to 2, or PAD. CTRL bit 0 is pattern mode.
CTRL bit 1 is the Recovery mark, set in every training set sent in Recovery
and clear in every set sent in Config (section 2.4). The other bits are zero.

K28.5 flips the running disparity, so a run of COM repeats every 20 bits,
which is five 4-bit words of the receive gearbox. The body of an AOS is such a
run, and a receiver may move a pair's delay while the body passes. The AOS
lasts 0.5 us and the extended AOS 1.979 us, which is the time of the largest
TLP. The receiver knows the length of the body from the second symbol.

1.4 Packets
-----------

A TLP is STP, a two-byte sequence field, a 3-DW or 4-DW header, the payload,
a 32-bit ECRC, a 32-bit LCRC and END, filled with PAD to a whole column. A
DLLP is SDP, six bytes, END and PAD, three columns in all. Byte layouts, CRCs
and worked examples are in Root Card Interfaces, section 1. A 256-byte write
with a 4-DW header takes 285 symbols and a trigger message 33.

The sequence field carries a 12-bit number and the sequence space. VC0 and VC1
each have their own space, counted from 0 after link-up, and Ack and Nak name
the space that they acknowledge.

The bring-up image uses one DLLP, the AOS request (type 30h). Byte 1 bits 3:0
hold the mask of the receive pairs that want a wrap (bit 3 is the clock pair
and is never set), and bytes 2 and 3 are zero. A receiver of a request sends
one extended AOS at the next column boundary that is not inside a packet or an
ordered set, and never later than 8 us after the END of the request. In
pattern mode that is the next column boundary.


2 Training
==========

2.1 States
----------

Both ends run the same link training and status state machine. The states and
their exits are listed in the next table.

========  ================================================  ======================================
State     Transmit on the data lanes                        Leaves to
========  ================================================  ======================================
Detect    COM                                               Polling, once the slot is present,
                                                            the returned clock toggles, the
                                                            receive mode has settled and 5 us
                                                            have passed
Polling   COM, for at least T_SCAN_TX from entry, while     Config when every pair is scanned
          every receive pair is scanned, centred and        and T_SCAN_TX has run out, Detect
          comma-aligned; a failed scan is started again     after 128 us
Config    root: TS1, then TS2 once 8 matching TS1 or TS2    L0 after 8 matching TS2 received
          have been received on every lane, deskewed;       and at least 16 TS2 sent, Detect
          card: COM until a training set from the root      after 100 us, on a COM run once
          has been received, then as the root               the other end has been heard, or
                                                            at the root on a set with the
                                                            Recovery mark
L0        data, AOS, extended AOS on request, AOS           Recovery or Detect, see below
          request while a pair wants a wrap
Recovery  8 TS1, then COM for at least T_SCAN_TX while      L0 or Detect as from Config, but
          every pair is scanned again, then TS1 and TS2     the root leaves on a set without
          as in Config, every set with the Recovery mark    the mark, and Detect on a failed
                                                            scan or after 150 us
========  ================================================  ======================================

The root alone opens an exchange, so the card's training sets never reach the
root while the root scans. A scan that fails in Polling is started again at
once. One that fails later than 94 us after entry, too late for another scan
to end within the Polling limit, goes to Detect instead. Detect lasts at least
5 us, which covers the 128-column COM run (2.7 us) that the other end needs to
leave L0 or Config and the pipelines on both sides, so an end that restarts
never scans training sets or pattern data. The same rules hold in the exchange
phase of Recovery, whose rescan starts 2 us after entry at the earliest, once
128 COM columns have arrived, and 10 us after entry at the latest. Both ends
are in L0 again within 500 us of a restart of either end alone, also when one
scan fails on the way (at most 243 us in 354 randomized runs of the link_core
unit testbench).

The root sends its own link and lane numbers in TS1. The card sends PAD until
it has received the root's numbers and then echoes them, and it takes pattern
mode from CTRL bit 0 of the root's training sets. The product image has no
pattern mode and sends CTRL bit 0 as zero (section 4).

The numbers of a training set are correct when every lane carries the root's
link number and its own lane number (0 to 2). The card takes the link number
from the first set after Detect whose numbers are correct, and accepts no
other until it is back in Detect. A set matches when its numbers are correct
and its Recovery mark agrees with the state of the receiving end (set in
Recovery, clear in Config). A set that does not match restarts both counts of
the exchange, and a TS1 restarts the count of TS2, so the 8 TS2 that end an
exchange are consecutive. A malformed set is ignored. Once an end has started
to send TS2 it keeps sending them until it leaves the exchange.

L0 goes to Recovery when a TS1 is received, when COM is not in the same column
on every lane of an ordered set (deskew error), on 4 code or disparity errors
within 64 columns, or on the retrain bit. Every state other than Detect goes
to Detect when the returned clock is lost, the present line is cleared, the
transmit assembler reports a descriptor store failure (section 5), the
bank's gear domain is reset or the hold-in-Detect bit is set. L0 also goes to
Detect after a run of 128 columns of COM, which shows that the other end is
back in Detect or Polling. The card watches the forwarded clock where the root
watches the returned one.

The forwarded clock runs in every state once the edge clocks have started.
Every ordered set and the AOS schedule start on lane 0 of a column.

In L0 an AOS falls due every AOS_INTERVAL and an extended AOS on request. A
set that is due goes at the next packet boundary after the VC1 TLPs that
wait there, at most six. The lane unit reports a due set to the link layer
a cycle after it falls due and until the set has been sent, and in that time
the link layer chooses no VC0 TLP. A VC1 TLP waits from its grant, and any
TLP from the cycle the link layer chooses it, so a boundary reached before
such a TLP is framed is held with idle columns until its STP arrives, and
the set goes after it. A VC0 TLP chosen in the cycle in which a set falls
due is thus the one large item the set waits for. Each set that starts lets
the VC1 TLPs waiting at its end go first again. A due set therefore waits
for at most one large item (a 285-byte VC0 TLP or an extended AOS, 1.98 us)
and six VC1 TLPs (1.38 us), 3.36 us in all, and an AOS that falls due while
an extended AOS is requested also waits for that set. A trigger granted
before a boundary goes before a set due there, and one granted during a set
waits for that set alone, so a trigger meets at most one large item
(section 9.3). The signals are given in Root Card Interfaces, section 3.5.

2.2 Timers
----------

Timers count core_clk cycles, 72 to the microsecond. State limits are whole
microseconds counted from the cycle after state entry, and the scan phase of
Recovery counts the same microseconds from its own start, so it lasts up to
1 us longer than T_SCAN_TX. The values are given in the next table.

================================  ==========  ==============================
Timer                             Value       Use
================================  ==========  ==============================
T_SCAN_TX                         64 us       COM sent for the far scan,
                                              64 to 65 us in Recovery
Polling limit                     128 us      back to Detect
Last scan retry                   94 us       from Polling entry
Detect minimum                    5 us        before Polling
Config limit                      100 us      back to Detect
Recovery limit                    150 us      back to Detect
Rescan start                      2 to 10 us  from Recovery entry, once 128
                                              COM columns have arrived
Receive mode settle               2 us        before a scan result is used
AOS interval                      256 us      AOS_INTERVAL register, a
                                              write restarts the interval
AOS request repeat                20 us       while a wrap is wanted
Extended AOS after a request      8 us        at most, from the request END
COM run                           128         columns, to Detect from L0, or
                                              from an exchange once the
                                              other end has been heard
================================  ==========  ==============================

2.3 Deskew
----------

Each lane has a deskew FIFO of 8 symbols. The lanes are aligned on the COM of
the training sets in Config and checked on every ordered set after that.
Connector skew is at most two bit times between the pairs of a link, and comma
alignment can put lanes up to one symbol apart, so the FIFO absorbs one symbol,
the skew and one symbol of crossing jitter (section 9.5).

2.4 Recovery Mark
-----------------

The link layer keeps its sequence numbers and credits through Recovery and
clears them in Detect (section 5), so the two ends of a link must come back
to L0 both through Recovery or both through Detect. An end learns that the
other end has restarted from the COM run that the other end sends in Detect
and Polling. It does not act on a COM run in the announce and scan phases of
Recovery, or in an exchange before it has heard the other end, and in L0 the
code errors of a disturbance can take it to Recovery before the run is
complete. One end can therefore reach the exchange through Recovery while
the other reaches Config through Detect.

The Recovery mark tells the two apart. An end in Config sends and counts
sets without the mark, and an end in the exchange of Recovery sends and
counts sets with it. A set with correct numbers and the other mark comes
from an end that came back the other way, and it is handled as follows:

* The root goes to Detect at once, from Config or from the exchange of
  Recovery. In the announce and scan phases it ignores training sets.
* The card takes the set as heard, so it starts to send its own sets, but
  the set restarts both counts of the exchange. The card goes to Detect on
  the COM run that follows the root's move.

The card does not go to Detect on the set itself, because it is silent in
an exchange until it hears the root, and a root that has not heard the card
does not act on its COM run. Such a root would send training sets until its
Config or Recovery limit, into the scan of the card's next training. The
card's answer takes the root to Detect within a set, and the root's COM run
takes the card there 2.7 us later. Both ends then train from Detect.

The cases are worked through the states in the next table. Each is a test
of the link_core unit testbench, named in the last column. The testbench
fails a run whenever the two ends meet in L0 having come back different
ways. Without the mark, the runs of rows 1, 2, 4, 6, 7 and 9 (seed 1) end
in L0 out of step 71 to 74 us after the event. With the mark both ends are
back in L0 through Detect 145 to 147 us after it (seeds 1 and 15). In one
run of row 9 the other end left L0 on the COM run instead, and both were
back in 72 us.

===  ====================================  =============================================  =================
Row  Event                                 Course                                         Test
===  ====================================  =============================================  =================
1    gear reset of the root's bank, both   The root goes to Detect, and its data pins     mark_gear_root
     in L0                                 are held low for the reset (section 7.3), so
                                           the card enters Recovery on code errors. The
                                           card's rescan runs on the root's COM, and its
                                           exchange hears the root's first Config TS1,
                                           which lack the mark. The card answers with
                                           marked TS1, the root goes to Detect, and the
                                           card follows on the COM run.
2    gear reset of the card's bank, both   The root enters Recovery on code errors, and   mark_gear_card
     in L0                                 its marked exchange sets reach the card in
                                           Config. The card answers without the mark,
                                           the root goes to Detect, and the card
                                           follows.
3    hold-in-Detect pulse at the root,     The root sends COM for at least 5 us, and the  mark_hold
     both in L0                            card goes to Detect on the COM run. The mark
                                           is not needed.
4    hold-in-Detect pulse at the root,     The card does not act on the COM run in its    mark_hold
     both in Recovery                      announce or scan phase, and the course
                                           continues as in row 1.
5    card pulled and reinserted, in L0 or  The root sees the present line cleared and     mark_pull
     in Recovery                           its returned clock lost, and the card starts
                                           from Detect. The mark is not needed.
6    core reset of the root as the card    As in row 1.                                   mark_restart_root
     enters Recovery on code errors
7    core reset of the card, root in       The root's rescan runs on the card's COM, and  mark_restart_card
     Recovery                              the course continues as in row 2.
8    retrain from either end               Both ends send and count marked sets, reach    mark_both
                                           L0 through Recovery and keep their link
                                           layers.
9    returned or forwarded clock lost at   The end that loses the clock sees code errors  clock
     one end, both in L0                   first and sends the TS1 of Recovery before
                                           its clock detector takes it to Detect. The
                                           other end follows the TS1 into Recovery, and
                                           the course continues as in row 1 or 2.
===  ====================================  =============================================  =================


3 Receive Pair Controller
=========================

3.1 Operation
-------------

Each link has one controller in its bank's gear_clk domain for its three data
pairs and its returned clock pair. Every pair passes through a DELAYF of 128
taps into an IDDRX2F, which delivers a 4-bit word per gear_clk cycle. The
controller sets each delay, slips the data gearboxes by whole bits and reports
its results to core_clk. The LTSSM selects the controller's mode (hold,
detect, scan or track).

In detect the controller sweeps the clock pair's delay over all 128 taps, one
tap at a time. The clock is alive when, at any tap, the words read 1010 and
0101 alternately and hold steady for 16 cycles. A single tap never decides,
because the clock is sampled twice a period. With a 55/45 duty cycle it is
high for 2.29 ns of its 4.17 ns period, so a first sample that falls within
0.21 ns after the rising edge is followed by a second one that is also high,
and the clock reads constant.

In scan every pair judges each tap from 0 to 127 after a settling time. A tap
is good when the samples repeat with the expected period for a window of 16
cycles. For a data pair that period is a COM run (word n equals word n-5, and
the words change), and for the clock pair it is the 1010 pattern. The good
taps form a 128-bit eye map. The controller chooses the eye (run of good taps)
whose centre is nearest tap 64 and sets the delay there. Data pairs then
comma-align by slipping their gearbox one bit at a time, at most 12 times.
The scan reports the centre tap, the eye width and done or fail.

In track each data pair probes only inside an AOS body. The lanes see the
AOS a few cycles apart, so the controller waits for the last of them, at most
6 cycles, before it moves any delay. At each AOS every pair checks one side of
its centre, alternately the early side (centre minus the probe offset) and the
late side (centre plus the offset), for the periodic pattern, and returns to
the centre before the body ends. A failing side moves the centre one tap away
from it. The clock pair probes with the data pairs at every AOS and on its own
every 1000 cycles, with its loss detector masked while its delay moves.

When a data pair's centre reaches a guard tap (16 or 111) it raises
wrap_wanted. At the next extended AOS every data pair that wants a wrap moves
its delay by one bit time back toward mid-range (the bit length measured in
the scan, 83 taps nominal), slips its gearbox one bit the matching way, checks
comma alignment on the rest of the body for at most 20 cycles and clears
wrap_wanted. The clock pair wraps without an AOS while no data pair wants a
wrap, with its loss detector masked. No data symbol is ever sampled while a
delay is off its centre. A symbol sampled then is marked blind, and it occurs
only inside an AOS body, where it stands for COM.

In track the clock is lost when the clock pair shows no toggle for 32 cycles
outside its own moves. A lost clock takes the link to Detect.

In the bring-up image the controller also counts the wraps in each direction
and the centre moves of every pair, and keeps the eye map of every pair for
the EYE_MAP registers. The four pairs share one set of incrementers, so a
count is complete 5 gear_clk cycles after its event, and no status snapshot
is taken in between. A scan writes its map only after the words of the last
map have been taken. The product image keeps neither the counts nor the map,
and its scan never waits. Both images report the centre tap and the eye width
of every pair.

3.2 Parameters
--------------

The controller's parameters are given in the next table.

========================  =========  ====================================
Parameter                 Value      Note
========================  =========  ====================================
Taps                      128        25 ps each (assumed)
Scan settle               8          gear_clk cycles
Scan window               16         gear_clk cycles
Probe offset              5          taps
Probe settle              6          gear_clk cycles
Probe window              8          gear_clk cycles
AOS gather                6          gear_clk cycles at most
Wrap alignment            20         gear_clk cycles at most
Clock probe gap           1000       gear_clk cycles
Guard taps                16, 111
Bit length                83         taps, or measured from 72 to 92
Smallest eye              8          taps
Comma alignment slips     12         at most
Clock loss                32         gear_clk cycles without a toggle
========================  =========  ====================================

DELAYF MOVE steps one tap on its rising edge, and DIRECTION 0 increases the
delay. Section 9.5 derives the sampling window and the delay range.

3.3 Symbol FIFOs
----------------

Each receive lane crosses into core_clk through an asynchronous FIFO of 8
groups, and the transmit columns cross into gear_clk through one of 8
columns. A side sees the other side's pointer after its two synchronizer
flops, a register and its flag register, so a pointer change is seen at
most five cycles of the seeing clock after it is made. The depth must hold
what is written during one round trip of a pointer, which is derived in the
next table.

==========================================  ==========  ==========
Item                                        Receive     Transmit
==========================================  ==========  ==========
Pointer seen by the reader, 5 cycles        69.4 ns     41.7 ns
Pointer seen by the writer, 5 cycles        41.7 ns     69.4 ns
Round trip                                  111.1 ns    111.1 ns
Rate of the gear side                       1 group     2 columns
                                            per 20.8    per 41.7
                                            ns          ns
Entries moved by the gear side in it        5.3         5.3
Depth                                       8           8
==========================================  ==========  ==========

A receive FIFO of 4 would overflow and lose groups, because the gearbox
writes without waiting. A transmit FIFO of 4 would let the gearbox find
fewer than two columns and send COM in place of data. The four FIFOs share
one joint reset (Clock and Reset Plan, section 5).


4 Pattern Mode
==============

Pattern mode exists in the bring-up image only. In the product image CONTROL
bit 0 reads zero and ignores writes, the root sends CTRL bit 0 of its training
sets as zero, and the link enters L0 without pattern mode whatever the card
sends, so an L0 data column carries the link layer's column or is idle.

In L0 with pattern mode, each data lane carries PRBS-15 data symbols between
ordered sets and DLLPs. The generator of each lane is s[14:0], and each step
computes new = s[14] xor s[13], shifts s = {s[13:0], new} and outputs new. A
data byte takes the next 8 outputs, the first into bit 0. The generator is
seeded with 7FFFh at L0 entry, and only the pattern's data symbols advance it.

The checker loads its state from the first 15 or more received bits after L0
entry, or after 8 consecutive errors, and then counts every lane symbol that
differs, including code and disparity errors, as a pattern error. Pattern mode
is set by CONTROL bit 0 (reset value 1 in the bring-up image) and carried in
CTRL bit 0 of TS1 and TS2. Without pattern mode an L0 data column is idle.


5 Link Layer
============

These rules apply to the product's link layer.

Each sequence space has its own replay buffer, 8 KB in four EBR for VC0 and
32 TLPs in one EBR for VC1. A fifth EBR holds the start word and length of
each of the 128 VC0 TLPs that the window can hold. A VC1 TLP has a slot of
eight words, and each stored word carries a flag that marks the last word of
its TLP. An Ack or Nak acts on the replay buffer of the space that it names.
A Nak or a replay timeout replays the oldest unacknowledged TLP of that space
and everything after it, byte for byte as first sent. The fourth replay of
one TLP takes the link to Recovery. An Ack that overtakes a replay, naming a
TLP at or beyond the next one to replay, starts the replay again from the
oldest unacknowledged TLP within two cycles. A TLP started in between goes out
once more, and the far end drops it as a duplicate.

The replay timer of a space runs while it has unacknowledged TLPs and no
replay is under way, and it counts whole microseconds. It fires 39 to 40 us
after its last restart for VC0 and 11 to 12 us for VC1, which is more than
twice the Ack round trip of its space (section 9.4).

A TLP with a bad LCRC or broken framing is naked in both sequence spaces,
each with its last good sequence number, and a TLP out of sequence in its own
space only. A space with a Nak pending sends no other until its expected TLP
arrives, so after a corrupted VC0 TLP a corrupted VC1 TLP can be left to the
sender's replay timer.

The transmit assembler hands granted TLPs to the link layer through one
waiting place per channel (Root Card Interfaces, section 3.4). Each place holds
one TLP that has been granted and whose first word the link layer has not yet
taken. The arbiter grants a channel only while that channel's place is empty,
so VC1 is granted while the VC0 place is full. A VC1 head reaches its waiting
place at most 9 core_clk cycles after it becomes eligible.

The assembler keeps the descriptors of both channels in block RAM under the
payload's SECDED code, two code words an entry (Root Card Interfaces, section
3.6). A single-bit error in a descriptor is corrected on every read and
counted in ECC_CORRECTED. A double-bit error cannot be poisoned, because the
queue has already acted on the descriptor's length and address, so it is a
link error. The assembler stops granting and counts the error in
TL_STATUS, and the lane unit takes the link to Detect as if its present line
were cleared, so the link goes down as at a card removal: its queues are
flushed and its non-posted requests are answered with Completer Abort
(section 6.2). The error is held until the link is down, and the link then
trains again. A double-bit error in a payload word poisons its TLP.

At every packet boundary on the wire the link layer starts, in this order:

1. a waiting VC1 TLP, including between the TLPs of a VC0 replay,
2. a DLLP that is due,
3. an extended AOS that was requested,
4. an AOS that is due,
5. the next VC0 TLP, new or replayed.

An AOS of either kind therefore waits while a VC1 TLP waits. The choice at
a boundary is made once, in the link layer, which chooses no VC0 TLP while
the lane unit reports a set due or under way, and the lane unit starts a
set only when no TLP that the link layer has granted or chosen is pending
(section 2.1). Once the first word of a TLP is taken, the link layer sends
it to its END before the other channel's TLP.

Acks of VC1 and UpdateFCs of VC1 are sent at the next packet boundary. Every
other Ack and UpdateFC is coalesced, one of each per active type for every
1 KB received, or on the tenth microsecond tick (9 to 10 us) after the first
unacknowledged byte on a quiet link.
Section 9.9 gives the reason for the VC1 Ack rule.

Every credit type with a finite advertisement sends its first UpdateFC as
soon as flow-control initialization ends. Each type has its own refresh
timer, which restarts whenever an UpdateFC of that type is sent, so a type
whose UpdateFCs flow is never refreshed. A type whose last UpdateFC is 96 to
112 us old (seven ticks of 16 us) sends it again with its current limit, so a
lost UpdateFC holds credits back for at most that long. Section 9.2 counts
the refreshes.

InitFC1 and InitFC2 carry the current credit limits of the receive side.
These equal the initial values until the first TLP is accepted, and that TLP
ends the InitFC exchange, so every InitFC carries the initial values.

After L0 entry and after Recovery the receive half drops the columns it sees
until the first STP or SDP, because the far end can reach L0 about a
microsecond earlier than this end and the first packet seen can be cut. A cut
packet ends in exactly one END or EDB and carries no code error, so the first
END or EDB of this hunt is dropped without a count. An END or EDB that follows
another one or a column with a code error belongs to a packet whose start was
lost. It counts one framing error (receive counter 12) and ends the hunt, and
the lost TLP is recovered by the Nak of the next one or by the replay timer.

The transmit half of the link layer clears its registers synchronously, on
every clock edge while the core reset or lk_link_reset is asserted and on the
first edge after the core reset is released. Its event outputs and its
microsecond tick keep an asynchronous reset. The receive half and the receive
path clear synchronously on the same edges. A link reset leaves their
counters alone, and the receive queues are flushed once a transfer already
started on a crossbar port has ended.


6 Crossbar, Credit Return and Host Bridge
=========================================

These rules apply to the product's shared units. The port signals and the
concurrent cases are in Root Card Interfaces, sections 2 and 7. The rules
of sections 6.1, 6.2, 6.4 and 6.5 were checked on the message model of
Protocol Models, section 1, and each of its counterexamples is a case of
Protocol Cases for the RTL Testbench.

6.1 Credit Return
-----------------

The receive path of each link holds a TLP until its LCRC and sequence number
are checked, then checks its ECRC and writes it to the receive class of its
channel and type. A TLP whose ECRC fails is dropped, counted in RX_COUNT 5
and its credits returned. A VC0 credit returns when the entry leaves for the crossbar.
One adder moves every credit limit of a link, one return a cycle, with
returns of the VC0 queues first, then those of TLPs dropped at ingress, then
those of VC1. The limit of a VC0 entry moves four core_clk cycles (56 ns)
after its last cycle on the crossbar port. With the ECC scan and the read-out
of a 64-DW entry that is 109 cycles (1.514 us) after the entry is committed,
the figure that section 9.4 counts in the credit round trip. Other returns
can wait a few cycles more.

On each slot link the root advertises one VC1 posted header credit and one
VC1 posted data credit. That credit returns only when the TLP is granted from
its egress VC1 queue or discarded there, never when it leaves for the
crossbar. The host bridge holds one VC1 transfer at a time and frees that
place at the same point. An egress VC1 queue therefore holds at most six
ungranted transfers, one from each of the five links and the host bridge, and
its waiting place one more.

A card must advertise at least 23 VC1 posted header credits and 23 VC1
posted data credits, or infinite ones, so that VC1 TLPs toward it never wait
for an UpdateFC. A VC1 credit comes back within the VC1 round trip of 5.038
us (section 9.4), in which the root can start 22 VC1 TLPs of 0.229 us, and
the TLP being granted needs one more. The seven TLPs that the root can
hold for a card, six in the egress queue and one in its waiting place, are
not enough, because the credits of the TLPs sent before them can still be on
their way back.

When flow-control initialization of a link ends, the transmit assembler
compares the card's VC1 posted header and data advertisements with 23. A
finite value below 23 sets TL_STATUS bit 2 (section 8.3). The link carries
its traffic as before, but the trigger bound of section 9.3 is not given for
it.

When a slot link trains again while a VC1 transfer of that slot waits in an
egress queue, its InitFC gives the slot its VC1 credit back. The release of
the old transfer returns no credit, and the slot's next VC1 transfer waits
in the link's receive place until that release, so the slot never has two
VC1 transfers in the crossbar.

The VC0 receive classes share one queue RAM of 2048 words in eight EBR. A
word holds 8 bytes under SECDED, and a header takes two words. The classes
and their places in the RAM are given in the next table.

============================  =============  ============  ==============  ============
Class                         Data           Data credits  Header credits  RAM words
============================  =============  ============  ==============  ============
Posted                        8 KB           512           32              0 to 1023
Non-posted                    none           infinite      32
Completion                    4 KB           256           32              1024 to 1535
Headers of the three classes  96 x 16 bytes                                1536 to 1791
============================  =============  ============  ==============  ============

Words 1792 to 2047 are not used. The completion class is half the posted class
because headers and both payload rings must fit the 2048 words of eight EBR,
and a ring of 768 words would need a wrap at a size that is not a power of
two. It still holds 1.4 times the credit round trip and one maximum TLP
(section 9.4).

6.2 Link Down
-------------

When a link goes down, every non-posted request in its egress queues and
table is answered with a Completer Abort completion for its bytes outstanding.
This includes requests that were sent and lost on the wire, requests waiting
for replay and requests that the card had already executed, because the card
discards its owed completions. In the same cycle every entry in the other
outputs' tables whose requester is on that link is marked dead, and so is
every non-posted request of such a requester still queued at another output.
A completion that matches a dead entry is discarded. A new request with the
requester ID and tag of a dead entry is held at its crossbar input until that
entry retires. A card that retrains therefore never receives an old
completion as the answer to a new request.

6.3 Host Bridge
---------------

The host bridge turns the records of the host's frames (Root Card
Interfaces, section 9) into register accesses and crossbar transfers, and
returns completions, register data and triggers to the host in frames of its
own. It sits on crossbar port 5, on the MAC port of Root Card Interfaces
section 10, and on the register bus, where it is a master through the
register arbiter and a slave at 3200h. All of it runs on core_clk.

The bridge contains the units in the next table.

==================  ========================================================
Unit                Function
==================  ========================================================
bulk reader         reads the bulk FIFO, checks the frame header and SEQ,
                    carries out the records one at a time (register
                    accesses, MRd and MWr on VC0)
trigger reader      reads the trigger FIFO, checks the frame header and
                    SEQ, sends each TRIGGER record as a MsgD on VC1
read table          seven places for outstanding and timed-out MEM_READs,
                    matched by the bridge's MRd tag, with the completion
                    timeout
record writer       writes REG_DATA, MEM_DATA and ERROR records into one
                    half of a frame buffer (two EBR, two halves of 512
                    words)
frame sender        builds the Ethernet and frame headers and sends trigger,
                    bulk and acknowledge-only frames to the MAC
==================  ========================================================

Each reader passes the FIFO words through one register and rebuilds the
payload words, which start two bytes into a FIFO word because the Ethernet
header is 14 bytes long. Every check of the frame header is made before the
sequence number is taken, so a frame is either taken whole up to its first
bad record, discarded or dropped. A record that cannot be parsed ends the
frame with an ERROR record of cause 08h, and the records before it stand.
A MEM_WRITE presents its descriptor once its ready bit is seen and then one
data cycle for each data word as it is read, so a frame cut short inside the
data still completes its transfer with zero words, and the descriptor has
already gone. This can only happen when BYTES reaches past the frame's end.

The two readers are independent, so a bulk frame that waits for the
crossbar, the register bus or a free place in the read table holds back the
later bulk frames only. The host's window (Root Card Interfaces, section
9.1) keeps those frames within the room of the bulk FIFO (section 9.6). The
trigger reader holds one VC1 transfer at a time and frees its place on the
release of Root Card Interfaces section 2.6. A
trigger frame that arrives whole in its FIFO presents its descriptor 16 to 18
cycles later (host unit testbench, seeds 1 to 5, with a bulk frame held at
the same time), which is inside the 0.4 us (28 cycles) that section 9.3
gives the trigger FIFO and the bridge together.

Records to the host are written into the half of the frame buffer that is
filling. A half is closed and queued for sending as soon as the sender has
nothing else queued, so a frame grows only while the MAC is busy. A half
holds at most 372 record words (1,488 bytes). A card splits its completions
at its maximum payload of 256 bytes, so the largest record is a MEM_DATA of
66 words, and a longer completion is dropped and counted. A completion
starts a new half once the filling half holds more than 303 words, so that
the largest record always fits. The crossbar output is ready for a
completion only while the filling half has that room or the other half is
free. With the MAC held, frames grew to 273 record words in the host unit
testbench (seeds 1 to 5), as many as the test sent. A REG_DATA
or ERROR record starts a
new half above 369 words. The sender sends a trigger frame first, then a
closed bulk half, then an acknowledge-only frame, each with the current BACK
and TACK. A trigger from a slot is held in one place, released to its source
when its last cycle is taken (the bridge is the egress of its own VC1 queue),
and sent as a trigger frame with one TRIGGER record. The sender holds one
payload word ahead of the MAC, which gives one word every two cycles
(144 MB/s), above the 125 MB/s of the host link.

Each place of the read table holds the host's TAG, the MRd tag, the start
time and whether the read has timed out. An MRd takes the tag after that of
the previous MRd (00h after a core reset or a CONTROL write). The table scan
compares that tag with one place a cycle and passes over it when a place
still holds it, and the tag is offered once a whole pass of seven cycles has
found it free, so an MRd follows the previous one by at least seven cycles.
At most four places hold outstanding reads, and a MEM_READ waits while four
do or while four or more hold timed-out reads. A read times out in its own
place, so the seven places always suffice.

A completion is matched by its MRd tag in the read table. For an outstanding
read it becomes a MEM_DATA record when its status is Successful Completion
and an ERROR record otherwise, both with the host's TAG. The read retires
with an error status or with the completion whose Byte Count is covered by
its payload. A completion of a timed-out read, or one that matches no place,
is dropped and counted in COMPLETIONS_DROPPED, and the completion that would
have retired a timed-out read frees its place. The read table is scanned one
place a cycle. Time is kept in ticks of 256 cycles. An outstanding read that
has aged 283 ticks times out and is answered with an ERROR record of cause
07h, between 72,192 and 72,460 cycles after its MRd was presented, and from
then on its TAG is free for the host. A timed-out read whose last completion
never arrives is freed once it has aged 1,691 ticks, between 432,640 and
432,910 cycles after its MRd. A completion taken in the cycle in which its
read times out is still sent, and the ERROR record of cause 07h follows it
unless that completion ended the read, in which case the waiting record is
withdrawn in the next cycle. A posted or non-posted request that reaches the
bridge is dropped and counted, because bus 0 has no window (Root Card
Interfaces, section 2.4).

The ports of the bridge are given in the next table, with the direction seen
from the bridge. The crossbar ports carry the signals of Root Card
Interfaces section 2.1, index 0 for VC0 and 1 for VC1.

====================  ======  ====  ===============================================
Port                  Width   Dir   Meaning
====================  ======  ====  ===============================================
trig_rx_*, bulk_rx_*          in    MAC receive FIFOs (Root Card Interfaces 10)
tx_*                          out   MAC transmit FIFO
mac_address           48      in    the root's MAC address, from the MAC block
src_*                         out   crossbar input port 5, both channels
src_vc1_release       1       in    the bridge's VC1 transfer was granted or
                                    discarded at its egress
snk_*                         in    crossbar output port 5, both channels
vc1_release           1       out   a VC1 transfer was taken from output port 5
vc1_release_port      3       out   its source port, valid with vc1_release
bus_*                         out   register bus master, to the arbiter
reg_*                         in    register slave at 3200h, address bits 7:2
====================  ======  ====  ===============================================

The sequence and acknowledge rules of one space are checked by a Murphi
model (make unit-host-model, outside CI) with a host that sends three frames
through a window of two over lossy links in both directions, goes back to
its oldest unacknowledged frame at any time, and starts again once all are
acknowledged. The model checks that no frame is executed twice or out of
order, that the host never sees a frame acknowledged before the root has
executed it, and that from every state all frames can still be
acknowledged. A wider run takes five frames through a window of three. The
model confirms that a discarded frame must start the acknowledge timer: when
only a taken frame starts it, a lost acknowledge-only frame leaves a host that
only writes sending its oldest frame again forever. It also fixes the
sequence space at more than the host's window, which 16 bits give to any host
with fewer than 65,536 frames outstanding. The model leaves out the trigger
space, which runs the same rules on state of its own, the record contents
and the time of the timer. It was written after the RTL.

A core reset clears the sequence numbers, the read table, the frame buffer
state and the held VC1 place. While the core domain is in reset the bridge
asserts no ready or valid on any port. A register access in the first cycle
after it is acknowledged in the next cycle, and a frame waiting in a FIFO is
read from the second cycle on. When the two readers take BACK and TACK in the
same cycle, the values of the trigger frame are kept. A JTAG and a host
register access that meet at the arbiter are settled as Root Card Interfaces
section 5 gives.

6.4 Ordering
------------

A posted transfer or a completion at a crossbar input never waits for a
non-posted request of the same input and channel, so the input's ready bits
of those kinds never depend on whether its non-posted request can move. A
non-posted request waits when its output's non-posted queue is full, when
the tables have no room for it (section 6.5), or when it matches a dead
entry (section 6.2), and the completions and posted transfers of its input
pass it.
Posted transfers and completions of one input may keep their arrival order
among themselves, because neither waits for a credit that a read holds. If
an input moved all its kinds in arrival order instead, two slots that read
each other would deadlock. Each card would hold a read whose completion
waits at the card's input behind a read to the other card, whose non-posted
credit is held by the first read of the other side.

Posted order is kept per input and channel. A non-posted request or a
completion is committed at its output only after every posted transfer that
its input took earlier on the same channel has been committed. A posted
transfer never waits for a read, so this rule cannot close a loop. Each
output takes its inputs round-robin per channel and kind, and the order
between inputs is free.

At each egress the transmit assembler applies the rules of Root Card
Interfaces, section 3.3, between the heads of one channel. A completion head
always passes a non-posted head that is blocked on credits. Between a
non-posted head and a completion head that can both be granted in the same
cycle, credits included, the one committed first at the output is granted.
The first rule avoids the same deadlock at the egress, where the completion
waits behind a read whose credit is held by the card. The second keeps a
stream of completions from starving a read, and the reverse.

6.5 Non-Posted Tables
---------------------

Each output to a link keeps a table of the non-posted requests that it has
forwarded, with the fields of Root Card Interfaces, section 2.4. A request
still in the output's queue counts as an entry for link-down answers, dead
marking and tag matching, so the entry can be made when the request commits
at the output. A requester ID and tag have at most one live entry across the
tables and queues of all outputs. A completion from the link updates its
entry in the cycle in which it leaves the link's receive queue, and the
entry retires when no bytes are outstanding or the completion has an error
status. A completion that matches
no entry is dropped and counted. A card discards every completion that it
owes when its link goes down, because the root cannot tell a completion from
before the link-down from the answer to a new request with the same tag.

A completion that never arrives would hold its entry for good. The card may
have lost the read or never answered it, or the root may have dropped the
completion for a bad ECRC or as malformed, and the header of a dropped
completion cannot be trusted to name its entry. Every entry therefore times
out at the third sweep of the tables that it meets, is answered with
Completer Abort and marked dead, and retires two sweeps later (Root Card
Interfaces, section 2.4). The sweep period of 71,800 core_clk cycles is set
by the bounds in the next table.

=====================================  ========  ========  ===========================================
Bound                                  Cycles    Time      Reason
=====================================  ========  ========  ===========================================
Earliest timeout after the entry       143,601   1.994 ms  above the host bridge's own timeout of 1 ms
                                                           and the time a card takes to answer
Latest timeout sweep after the entry   215,400   2.992 ms  three sweep periods
Latest answer after the entry          216,000   3.000 ms  the host bridge may keep a timed-out tag in
                                                           use until this answer arrives
Dead time after the timeout            143,600   1.994 ms  a completion still in flight is discarded
=====================================  ========  ========  ===========================================

The 600 cycles between the latest sweep and 3.000 ms cover the answers of
all 16 entries at one sweep. An answer takes about 8 cycles when its output
is free, and five answers took 37 cycles in the crossbar unit testbench
(test lost_completions).

One output's table holds at most five entries, live or dead, so a faulty
card holds no more than five of the 16. The reserve of six free entries
(Root Card Interfaces, section 2.4) then leaves five for reads to the other
links, which is what one healthy link needs to return 256-byte completions
at its full rate. The read round trip of a 256-byte read, from its entry to
its completion at the crossbar, is derived in the next table with the terms
of section 9.4. The card's own turnaround is taken as none beyond its
receive path and transmit queue.

=====================================  =====
Term                                   us
=====================================  =====
Transmit pipeline                      0.200
Read request on the wire (30 bytes)    0.208
Receive path and check at the card     0.450
Wait at the card's transmitter         3.646
Transmit pipeline of the card          0.200
Completion on the wire                 1.979
Receive path and check at the root     0.450
Entry read out to the crossbar         1.514
Round trip                             8.647
=====================================  =====

At full rate a link carries a 256-byte completion every 1.979 us, so 4.37
reads must be outstanding. Five entries carry 5 x 256 bytes in 8.647 us,
148 MB/s, above the 123.9 MB/s of section 9.2, and four would carry 118 MB/s.
Longer reads need fewer entries, and shorter ones cannot reach full rate
within the 16 entries in any case. Two faulty cards at once can hold ten
entries, which leaves six free, and reads to the other cards then wait until
those entries retire.


7 Clock Domains and Resets
==========================

7.1 Domains
-----------

The clock domains and the sources of their resets are given in the next
table. Every reset is asserted asynchronously and released on two edges of
its own clock. Clock and edge-clock settings are in the Clock and Reset Plan.

==============  =======  ===============================================
Domain          Clock    Reset asserted by
==============  =======  ===============================================
ref             25 MHz   power-on counter after configuration
core            72 MHz   ref reset, link PLL unlocked, DOMAIN_RESET[0]
gear, per bank  120 MHz  ref reset, link PLL unlocked, edge clocks not
                         started, DOMAIN_RESET[1] to [4]
eth_rx          125 MHz  ref reset, DOMAIN_RESET[5]
eth_tx          125 MHz  ref reset, Ethernet PLL unlocked, DOMAIN_RESET[6]
jtag            25 MHz   JRSTN from the TAP, ref reset
==============  =======  ===============================================

A DOMAIN_RESET bit holds its domain in reset for 8 ref_clk cycles (320 ns).
Where a reset crosses to another domain, the crossing has a joint reset. Both
sides stop, clear the crossing state once the other side has stopped sampling
it, and run again when both are out of reset. No port accepts a transfer while
the logic on either side of it is in reset.

7.2 Reset of One Domain
-----------------------

A reset of one domain alone has the effects given in the next table.

==============  ===========================================================
Domain          Effect
==============  ===========================================================
ref             whole device, only after configuration
core            whole product reset, every link to Detect, every register
                and counter to its reset value, and every slot held in reset
                until the registers release it again. Slot power is not cut,
                and SLOT_CONTROL returns to its reset value.
gear, one bank  the links of that bank go to Detect and count a link-down,
                every other link is untouched, and the bank's ECLKSYNCB and
                CLKDIVF are never touched
eth_rx          in the product, the frame in progress is discarded, and the
                host bridge sees whole frames only
eth_tx          in the product, the frame in progress is cut short, and the
                host discards it by its FCS. The frames in the transmit
                crossing are lost too, up to three in all (section 9.6).
jtag            the ER1 data register and the access status clear
==============  ===========================================================

The staged words of the traffic ports (SOURCE_DESC and SOURCE_SEED, section
8.3) are the exception to the core reset. They are held in block RAM and keep
their values through it, so a push after a core reset must write them first.

7.3 Ports During and After a Reset
----------------------------------

The next table gives what each port or interface does while its domain is in
reset and in the first cycle after the release. A port not listed for a
domain is not affected by that domain's reset.

==============  ==========================  =============================  ================================
Domain          Port                        In reset                       First cycle after
==============  ==========================  =============================  ================================
core            register bus                no acknowledge                 a request is acknowledged in
                                                                           the next cycle
core            slot_power_en               unchanged for an enabled       as SLOT_CONTROL gives
                                            slot, and a present slot
                                            switched off by SLOT_CONTROL
                                            is powered again (reset value
                                            1Fh)
core            slot_reset_n                low                            low, released once power good
                                                                           has held 1 ms after the reset
                                                                           ends
core            link_tx_data                COM                            COM until the transmit FIFO
                                                                           holds 6 columns
core            lane_gear core side         tx_ready and rx_valid low      low until the joint reset of
                                                                           each FIFO has ended
core            JTAG access                 not issued                     issued
gear, bank      link_tx_data                held low                       COM until the transmit FIFO
                                                                           holds 6 columns
gear, bank      link_tx_clk                 runs                           runs
gear, bank      link_rx_data, link_rx_clk   not sampled                    delay at tap 0, controller
                                                                           waits for the core's mode
gear, bank      lane_gear core side         tx_ready and rx_valid low,     low until the joint reset of
                                            status cleared                 each FIFO has ended
eth_rx          RGMII receive (product)     ignored                        a frame is taken from its
                                                                           preamble only
eth_tx          RGMII transmit (product)    TX_CTL low, TXC runs           TX_CTL low until a whole
                                                                           frame is queued
jtag            ER1 data register           captures zero                  captures done 0 and busy 0
==============  ==========================  =============================  ================================

An access issued over JTAG is carried to core_clk by a handshake. If the core
domain is reset while the access is in flight, its response is lost and busy
stays set until the next access completes. A JTAG access that starts while
the core domain is in reset is not issued, and the address captured at
Capture-DR stays that of the previous access.


8 Registers
===========

8.1 Global Registers
--------------------

The global registers occupy 0000h to 0FFFh of the register bus. They are
listed in the next table.

=========  =============  ======  ===============================================
Offset     Name           Access  Fields
=========  =============  ======  ===============================================
000h       ID             RO      5243_5430h
008h       STATUS         RO      [0] link PLL lock, [1] Ethernet PLL lock,
                                  [2] edge clocks started, [3] PHY interrupt,
                                  [12:8] link up per link, [20:16] slot present
00Ch       DOMAIN_RESET   WO      write 1 to pulse: [0] core, [1] gear bank 2,
                                  [2] gear bank 3, [3] gear bank 6, [4] gear
                                  bank 7, [5] eth_rx, [6] eth_tx
010h       SLOT_CONTROL   RW      [4:0] power enable (reset 1Fh, a slot is
                                  powered only while present), [12:8] release
                                  reset (reset 1Fh). The reset is released
                                  once power good has held 1 ms, so a bit set
                                  later releases it at once.
014h       SLOT_STATUS    RO      [4:0] present, [12:8] power good
020h + 4k  CLOCK_COUNT k  RO      [23:0] cycles of clock k in 25,000 ref_clk
                                  cycles: 0 core, 1 to 4 gear of banks 2, 3, 6
                                  and 7, 5 eth_tx, 6 eth_rx
040h       SCRATCH        RW      [31:0]
=========  =============  ======  ===============================================

In a 1 ms window CLOCK_COUNT reads 72,000 for core_clk, 120,000 for a gear
clock and 125,000 for the Ethernet clocks. The first count after a reset
covers only the part of its window after the clock's domain left reset, so
whole counts are read from about 2 ms after it. A count holds its last value
while its clock stops.

8.2 Link Registers
------------------

The block of link n starts at 1000h + 100h x n. Its registers are listed in
the next table, where p is a pair (3 is the clock pair), l a lane and w a word
of the eye map. The image column names the image that holds each register or
field. A register or field that the image does not hold reads zero and
ignores writes, as do the unlisted offsets.

==============  =====================  ======  ========  ========================================
Offset          Name                   Access  Image     Fields
==============  =====================  ======  ========  ========================================
00h             CONTROL                RW      both      [1] retrain (write 1, self-clearing),
                                                         [2] hold in Detect, [3] clear counters
                                                         (write 1, self-clearing)
                                               bring-up  [0] pattern mode (reset 1)
04h             STATUS                 RO      both      [3:0] LTSSM state (0 Detect, 1 Polling,
                                                         2 Config, 3 L0, 4 Recovery), [4] link up,
                                                         [5] clock alive, [6] present, [7] deskew
                                                         locked, [8] scan done, [9] scan fail,
                                                         [15:12] wrap wanted
08h             AOS_INTERVAL           RW      both      [15:0] microseconds between AOS, reset
                                                         256, a write restarts the interval
10h + 4p        PAIR_STATUS p          RO      both      [6:0] centre tap, [15:8] eye width
                                               bring-up  [23:16] wraps up, [31:24] wraps down
20h + 4l        PRBS_ERRORS l          RO      bring-up  pattern errors of lane l
2Ch             CODE_ERRORS            RO      both      code and disparity errors, all lanes
30h             RECOVERIES             RO      both      entries to Recovery
34h             LINK_DOWNS             RO      both      entries to Detect from another state
38h             PRBS_CHECKED           RO      bring-up  pattern symbols checked on lane 0
3Ch             AOS_SENT               RO      bring-up  AOS sent
40h             EXT_AOS_SENT           RO      bring-up  extended AOS sent
44h             AOS_REQUESTS_SENT      RO      bring-up  AOS requests sent
48h             AOS_REQUESTS_RECEIVED  RO      bring-up  AOS requests received
50h + 4p        PROBE_MOVES p          RO      bring-up  [15:0] centre moves made by tracking
80h + 10h x p   EYE_MAP p, w           RO      bring-up  taps 32w to 32w + 31 of pair p, bit i
                                                         for tap 32w + i, 1 when good, at
                                                         offset 80h + 10h x p + 4w
==============  =====================  ======  ========  ========================================

Every counter is 16 bits wide and saturates, except PRBS_CHECKED, which is 32
bits wide and wraps. The counters clear on a core reset and on CONTROL[3],
and retraining does not clear them. A register access is acknowledged two
cycles after its select. CONTROL reads back bits 0 and 2 in the bring-up
image and bit 2 in the product image.

In the bring-up image the wrap counts and probe moves are kept in the gear
domain and clear only on a reset of the link's bank, and the counters other
than PRBS_CHECKED share one LUT RAM and count events up to 17 cycles late. In
the product image CODE_ERRORS, RECOVERIES and LINK_DOWNS are flop counters
that count an event in the cycle after it.

In the bring-up image the gear side sends one 32-bit eye-map word with every
status snapshot taken while the map stands still, and turns its 512-bit map
ring to the next word after each, over the eye_map_valid, eye_map_index (pair
in bits 3:2, word in bits 1:0) and eye_map_word ports. The words of a new map
reach the EYE_MAP registers within 7 us after scan done (6.5 us in the gear
unit testbench). After a core reset a word reads 0 until it has arrived. The
product image holds these ports at zero.

A product image sets AOS_INTERVAL to at least 77 us (section 9.2).

8.3 Transaction Registers
-------------------------

The transaction block of link n starts at 2000h + 100h x n. It holds the
settings of the link's transmit assembler, the counters of its assembler and
link layer, and the registers of its traffic port (Root Card Interfaces,
section 2.7). Its registers are listed in the next table.

==============  =====================  ======  ========================================
Offset          Name                   Access  Fields
==============  =====================  ======  ========================================
00h             TL_CONTROL             RW      [0] maximum payload 256 bytes (reset 1,
                                               0 for 128 bytes), [1] clear counters
                                               (write 1, self-clearing)
04h             TL_WEIGHTS             RW      [7:0] VC0 weight in TLPs (reset 1),
                                               [15:8] VC1 weight (reset 8)
08h             TL_STATUS              RO      [0] flow control initialized, [1]
                                               assembler accepting, [2] card advertised
                                               fewer VC1 posted credits than section
                                               6.1 requires, [15:8] descriptor reads
                                               found uncorrectable (each takes the
                                               link down)
10h             TLPS_VC0               RO      TLPs granted on VC0, 32 bits
14h             TLPS_VC1               RO      TLPs granted on VC1, 32 bits
18h             PAYLOAD_DWS            RO      payload DWs granted, 32 bits
1Ch             ECC_CORRECTED          RO      payload words and descriptor reads
                                               corrected
20h             ECC_POISONED           RO      TLPs poisoned for an uncorrectable word
24h             DISCARDED              RO      posted transfers and completions
                                               discarded from the queues at link
                                               down, every transfer handed to the
                                               assembler while it is not accepting,
                                               and VC1 transfers of more than one DW
28h             TLPS_SENT              RO      TLPs sent, replays included
2Ch             REPLAYS_VC0            RO      replays started in sequence space 0
30h             REPLAYS_VC1            RO      replays started in sequence space 1
34h             NAKS_RECEIVED          RO      Naks received
38h             NAKS_SENT              RO      Naks sent
3Ch             NULLIFIED              RO      TLPs nullified on transmit
40h + 4i        RX_COUNT i             RO      receive counter i, i from 0 to 15, in
                                               the order of the next table
80h + 4w        SOURCE_DESC w          RW      descriptor bits 32w + 31 to 32w, w from
                                               0 to 4 (bits 145:128 in word 4)
94h             SOURCE_SEED            RW      payload seed
98h             SOURCE_PUSH            WO      any write appends SOURCE_DESC and
                                               SOURCE_SEED to the source queue of the
                                               descriptor's channel
9Ch             SOURCE_CONTROL         RW      [0] hold (reset 1)
A0h             SOURCE_STATUS          RO      [4:0] VC0 entries, [12:8] VC1 entries,
                                               [31:16] pushes refused
A4h             SINK_CONTROL           RW      [0] hold (reset 0)
A8h             SINK_TRANSFERS         RO      [15:0] VC0 transfers, [31:16] VC1
                                               transfers, both wrapping
ACh             SINK_SIGNATURE         RO      signature of the cycles taken
==============  =====================  ======  ========================================

Counters are 16 bits wide and saturate, unless the table gives 32 bits, and
then they wrap. They clear on a core reset and on TL_CONTROL[1]. TL_STATUS
bit 2 clears the same way, so it stays set through later trainings. The receive
counters are those of the receive path, in the order given in the next
table.

=====  ==========================================================
Index  Receive counter
=====  ==========================================================
0      TLPs accepted into a receive queue or VC1 place
1      TLPs with a bad LCRC, a code error or broken framing
2      duplicate TLPs, dropped and acknowledged
3      TLPs out of sequence, dropped and answered with a Nak
4      nullified TLPs
5      ECRC errors
6      malformed TLPs
7      TLPs received without room although credited
8      VC1 TLPs dropped at ingress
9      VC1 requests answered with Unsupported Request
10     DLLPs with a bad CRC
11     DLLPs of an unknown type
12     framing errors outside a packet
13     payload words corrected in the receive queues
14     payload words found uncorrectable in the receive queues
15     VC1 releases without a VC1 TLP held
=====  ==========================================================

A TLP is malformed when its Fmt and Type are not one of the forms of Root
Card Interfaces section 1.3, TD is clear, its TC is not 0 on VC0 or 7 on VC1,
a TLP with data has a Length of 0 or above 64 DW, or its words do not end
where its Length puts them.

A register access is acknowledged two cycles after its select, and the next
access starts five cycles after that select at the earliest. The maximum
payload is latched when the link enters L0 from Config, and kept through
Recovery (Root Card Interfaces, section 3.1), so a write to TL_CONTROL[0]
takes effect once the link has trained again through Detect.

Each source queue holds 16 transfers in block RAM. A push is stored within
17 cycles of its write, and an access that arrives in the meantime waits
until it is stored. The entries of SOURCE_STATUS count a push once it is
stored, and a push to a full queue is refused and counted. SOURCE_DESC and
SOURCE_SEED are held in block RAM too, so a core reset leaves their values
unchanged.

The transmit event counters (28h to 3Ch), the refused pushes and the sink
transfers share one block RAM, and they count an event up to 17 cycles
after it.

8.4 JTAG Access
---------------

The register bus is mastered from JTAG through JTAGG with instruction ER1
(32h). The data register is 48 bits long and shifts least significant bit
first. Its fields are given in the next table.

=======  ==============================  ========================================
Bits     Shifted in                      Captured at Capture-DR
=======  ==============================  ========================================
0        write                           done, the last access has completed
1        start, issue at Update-DR       busy
15:2     word address                    address of the last access
47:16    write data                      read data of the last access, zero
                                         after a write
=======  ==============================  ========================================

A read takes two scans, the first with start 1 and write 0, and a second one
to collect the data. TCK must not exceed 25 MHz. An access issued while the
core domain is in reset, or still leaving it, waits until the register bus
can take it. An access in flight when the core domain is reset is lost: busy
stays set and done stays clear until the next access completes, so the host
issues it again.

8.5 MAC Registers
-----------------

The MAC block occupies 3100h to 31FFh of the register bus. Its registers are
listed in the next table, with offsets from 3100h.

==============  ==============  ======  ========================================
Offset          Name            Access  Fields
==============  ==============  ======  ========================================
00h             MAC_CONTROL     RW      [0] send pause frames (reset 0), [1] act
                                        on received pause frames (reset 1), [2]
                                        clear counters (write 1, self-clearing),
                                        [3] hold the PHY in reset (reset 0)
04h             MAC_STATUS      RO      [0] eth_rx running, [1] eth_tx running,
                                        [2] pause wanted by the bulk FIFO level,
                                        [3] PHY out of reset, [4] MDIO busy
08h             MAC_ADDRESS     RW      [31:0] address bits 31:0
0Ch             MAC_ADDRESS     RW      [15:0] address bits 47:32
10h             PAUSE_QUANTA    RW      [15:0] quanta of a pause frame sent,
                                        reset FFFFh
14h             PAUSE_LEVELS    RW      [10:0] bulk FIFO words at which pause is
                                        sent (reset 1120), [26:16] words below
                                        which pause is ended (reset 768)
18h             MDIO_COMMAND    WO      [15:0] write data, [20:16] register,
                                        [25:21] PHY address, [26] read
1Ch             MDIO_STATUS     RO      [15:0] data of the last read, [31] busy
40h + 4i        MAC_COUNT i     RO      [15:0] counter i of the next table
==============  ==============  ======  ========================================

Address bits 47:40 are the first byte of the address field on the wire. The
reset address is 02-00-00-00-00-01, the MAC_ADDRESS_RESET parameter of
eth_mac. MAC_CONTROL[1:0], MAC_ADDRESS, PAUSE_QUANTA and PAUSE_LEVELS reach
the Ethernet clocks through a handshake that repeats without pause, so a write
takes effect there within 0.5 us. A frame that is received or sent while the
new value arrives may use the old or the new value of each field, and the
order is free. The address takes two writes, and frames that arrive between
them are compared with the mixed address. Unused offsets read 0.

The counters are listed in the next table. Frame lengths include the FCS.

=====  ==============================================================
Index  Counter
=====  ==============================================================
0      frames taken into the bulk FIFO
1      frames taken into the trigger FIFO
2      pause frames received
3      frames with a bad FCS
4      frames to another address, broadcast frames, other MAC control
       frames
5      frames shorter than 64 bytes
6      frames longer than 1,518 bytes
7      frames dropped because their FIFO had no room
8      frames received with RX_ER
9      frames sent
10     pause frames sent
11     frames on the transmit port longer than 1,514 bytes, dropped
12-15  zero
=====  ==============================================================

Counters are 16 bits wide and saturate. They clear on a core reset and on
MAC_CONTROL[2], and read zero for the 16 cycles that the clear takes. They
share one LUT RAM, and an event is counted up to 40 core_clk cycles after
the end of its frame. A register access is acknowledged two cycles after its
select.

A write to MDIO_COMMAND starts a clause 22 frame of 32 preamble bits and 32
frame bits at MDC = core_clk / 32 (2.25 MHz, 28.4 us a frame). A write while
MDIO_STATUS[31] is set is ignored. The root drives MDIO from the falling MDC
edge and samples read data 30 core_clk cycles (417 ns) after the rising edge
that launched it, which leaves the PHY's output delay of up to 300 ns about
100 ns. A read from an address where no PHY answers returns FFFFh through the
pull-up.

eth_reset_n is held low for 1,048,576 core_clk cycles (14.6 ms) after a core
reset and while MAC_CONTROL[3] is set. The PHY leaves reset by itself because
the host reaches the registers only through it.

8.6 Host Bridge Registers
-------------------------

The host bridge block starts at 3200h. Its registers are listed in the next
table.

======  ===================  ======  ===============================================
Offset  Name                 Access  Fields
======  ===================  ======  ===============================================
00h     CONTROL              WO      [0] write 1 to set both sequence spaces of
                                     both directions to zero, at the next frame
                                     boundary of each reader and of the sender,
                                     and the MRd tag count at once
04h     STATUS               RO      [2:0] reads outstanding, [3] VC1 transfer
                                     held, [6:4] timed-out reads held
08h     RX_SEQUENCE          RO      [15:0] next bulk SEQ expected, [31:16] next
                                     trigger SEQ expected
0Ch     TX_SEQUENCE          RO      [15:0] next bulk SEQ to send, [31:16] next
                                     trigger SEQ to send
10h     HOST_ACK             RO      [15:0] BACK and [31:16] TACK of the host's
                                     latest frame
14h     HOST_ADDRESS_LOW     RW      [31:0] host MAC address bits 31:0 (reset
                                     FFFF_FFFFh)
18h     HOST_ADDRESS_HIGH    RW      [15:0] host MAC address bits 47:32 (reset
                                     FFFFh)
20h     ACK_FRAMES_SENT      RO      acknowledge-only frames sent
24h     FRAMES_DISCARDED     RO      frames of either space discarded for their SEQ
28h     FRAMES_DROPPED       RO      frames dropped for their header
2Ch     RECORDS_MALFORMED    RO      records answered with cause 08h
30h     READ_TIMEOUTS        RO      reads answered with cause 07h
34h     COMPLETIONS_DROPPED  RO      completions that matched no outstanding read
38h     REQUESTS_DROPPED     RO      requests taken from the crossbar output
======  ===================  ======  ===============================================

The counters are 16 bits wide, wrap, and clear on a core reset. The frames
taken and sent are counted by RX_SEQUENCE and TX_SEQUENCE. HOST_ADDRESS is
loaded with the source address of every bulk frame taken, and a register
write in the same cycle wins. A frame takes HOST_ADDRESS when the sender
starts it, so a frame started before the first bulk frame is taken goes to
the broadcast address unless HOST_ADDRESS has been written. A register access is acknowledged one cycle
after its select.

8.7 Flash Controller Registers
------------------------------

The flash controller block starts at 3300h. Its registers are listed in the
next table.

======  ==========  ======  =======================================================
Offset  Name        Access  Fields
======  ==========  ======  =======================================================
00h     COMMAND     RW      [2:0] operation: 1 read, 2 sector erase (4 KB), 3 page
                            program, 4 status read; [14:8] bytes minus one for a
                            read or a program, 0 to 127. A write starts the
                            operation and is ignored while busy.
04h     ADDRESS     RW      [23:0] flash byte address, ignored while busy
08h     STATUS      RO      [0] busy, [1] the last erase or program was refused,
                            [15:8] flash status register of the last status read
10h     POINTER     RW      [4:0] word of the buffer for DATA
14h     DATA        RW      buffer word at POINTER, bits 31:24 the byte at the
                            lowest flash address. Every access moves POINTER on
                            by one, except while busy, when a write is ignored,
                            a read returns 0 and POINTER stays.
18h     GOLDEN_END  RO      [23:0] end of the golden image region, 40_0000h
======  ==========  ======  =======================================================

A register access is acknowledged one cycle after its select. The operation
and its timing are in section 9.7.

8.8 Statistics Registers
------------------------

The statistics block starts at 3400h and gives link n the window 3400h + 40h
x n. It counts the per-link statistics of the architecture that the link and
transaction blocks do not count. The statistics and the registers that hold
them are listed in the next table.

==============================  ===============================================
Statistic                       Register
==============================  ===============================================
TLPs sent                       TLPS_VC0, TLPS_VC1, TLPS_SENT (section 8.3)
TLPs received                   RX_COUNT 0 (section 8.3)
payload sent                    PAYLOAD_DWS (section 8.3)
payload received                RX_PAYLOAD_DWS (this block)
replays                         REPLAYS_VC0, REPLAYS_VC1 (section 8.3)
Naks                            NAKS_RECEIVED, NAKS_SENT (section 8.3)
LCRC errors                     LCRC_ERRORS (this block); RX_COUNT 1 counts
                                them together with code and framing errors
ECRC errors                     RX_COUNT 5 (section 8.3)
ECC corrections, payload        ECC_CORRECTED and RX_COUNT 13 (section 8.3)
ECC corrections, replay buffer  REPLAY_ECC_CORRECTED (this block)
uncorrectable words, replay     REPLAY_ECC_POISONED (this block)
retrains                        RECOVERIES, LINK_DOWNS (section 8.2)
==============================  ===============================================

The registers of each window are listed in the next table. Each counts one
event pulse of its link.

======  =====================  ======  ===============================================
Offset  Name                   Access  Event pulse of the link
======  =====================  ======  ===============================================
00h     RX_PAYLOAD_DWS         RO      a payload DW written into a receive queue
04h     REPLAY_ECC_CORRECTED   RO      a replay buffer word corrected on its way out
08h     LCRC_ERRORS            RO      a TLP whose framing was intact and whose LCRC
                                       was bad
0Ch     REPLAY_ECC_POISONED    RO      a replay buffer word found uncorrectable
======  =====================  ======  ===============================================

The counters are 32 bits wide and wrap. They are held in LUT RAM and folded in
by one adder that visits a counter each cycle, so a count shows an event up to
27 cycles late while register accesses are at least four cycles apart. A
register read is acknowledged two cycles after its select, and any write to
the block clears every counter and drops the events not yet counted. After a
core reset or a clear, a sweep of up to 27 cycles writes zero into every
counter, and a counter that the sweep has not reached reads 0. The events of
offsets 00h, 04h and 0Ch may come every cycle. The event of offset 08h must
come at most once in eight cycles, once a TLP.


9 Budgets
=========

The figures in this section are computed by scripts/budget.py, which prints
every table below and exits with an error when any figure misses its limit.
The tables are quoted from its output. Figures marked (assumed) are not taken
from a data sheet or a measurement and must be replaced when one is available.
The latencies of the ingress, crossbar and assembler steps are allocations,
which the units must meet.

9.1 Link Figures
----------------

The basic figures of one direction of a link are given in the next table.

.. budget: link

===========================  ====================
Item                         Value
===========================  ====================
Bit time                     2083.3 ps
Column time                  20.83 ns
Decoded rate per direction   144 MB/s
256-byte write, 4-DW header  285 bytes, 1.979 us
Trigger message              33 bytes, 0.229 us
DLLP                         9 bytes, 0.0625 us
AOS                          24 columns, 0.500 us
Extended AOS                 95 columns, 1.979 us
===========================  ====================

9.2 Payload Share
-----------------

The payload share is derived for 256-byte writes with both directions loaded,
so each direction also carries the DLLPs that acknowledge the other. The next
table applies each cost in turn.

.. budget: share

==========================================  ==============  ===================
Item                                        Cost            Payload share
==========================================  ==============  ===================
256-byte write, 4-DW header, padded         285 bytes       89.82%
Ack and UpdateFC-P per 1024 bytes received  5.01 bytes      88.27%
UpdateFCs of 2 more active types per 1 KB   5.01 bytes      86.77%
UpdateFC refresh, 6 idle types every 96 us  0.391% of time  86.43%
AOS every 256 us                            0.195% of time  86.27%
Extended AOS every 682.7 us                 0.290% of time  86.02%
AOS request every 682.7 us                  0.009% of time  86.01%
Payload rate                                123.9 MB/s      required 122.4 MB/s
Shortest AOS interval for the share         76.2 us
Share with an AOS every 77 us                               85.01%
==========================================  ==============  ===================

Acks and UpdateFCs are counted at 9 bytes each per 1 KB of TLP bytes received.
The extended AOS and its request are counted at their worst rate. A data pair
moves its centre by at most one tap per AOS, and after a wrap its centre is
at least 11 taps from the far guard (guard span 95 taps, bit length up to 84
taps as measured). With three data pairs wrapping on their own, that allows
at most 3 extended AOS for every 8 normal ones. A request is sent once per
wrap, because the extended AOS arrives within 8 us, before the 20 us repeat.

The refresh row counts every credit type that carries no traffic under this
load, refreshed at its shortest interval (section 5). Three kinds on each of
three channels give nine types, the third channel's included. Under the load
of the requirements a link carries writes, reads and completions toward a
card, so the posted, non-posted and completion types of VC0 are the three
that are active and six are idle. An active type sends its UpdateFCs with
the Acks, one per 1 KB received, and is never refreshed.

The share holds with 1.5 MB/s to spare at the reset interval. It falls below
85% when AOS_INTERVAL is set below 76.2 us, so the product keeps the interval
at 77 us or more, where the share is 85.01%. At 53 us it is 84.37%
(121.5 MB/s). The testbench may shorten it.

9.3 Trigger Latency
-------------------

The trigger bound of 5 us is measured from the last symbol of the trigger at
the root's ingress pins (a slot link or RGMII) to the first symbol of its TLP
at the egress pins, with both links in L0. The worst case is derived in the
next table for a trigger from a slot and from the host.

.. budget: trigger

=====================================================  =========  =========
Step                                                   Slot (us)  Host (us)
=====================================================  =========  =========
Deserialize, decode, deskew and check a short TLP      0.450      -
Trigger FIFO and host bridge                           -          0.400
VC1 crossbar path                                      0.250      0.250
Grant into the VC1 waiting place (9 cycles)            0.125      0.125
Item already started on the egress link                1.979      1.979
VC0 TLP in its own waiting place                       0.000      0.000
VC1 TLPs ahead (5 queued, 1 waiting), 23 card credits  1.375      1.375
Assembler and link layer to the lane                   0.200      0.200
Lane transmit FIFO (8 columns), gearbox                0.217      0.217
Total                                                  4.596      4.546
Margin to the bound                                    0.404      0.454
=====================================================  =========  =========

The item already started is the largest of a 285-byte VC0 TLP and an extended
AOS. A trigger that becomes eligible just before a packet boundary can let one
more item start, so the grant time adds to it and the VC0 TLP in its own
waiting place never goes first (section 5). A set due at the trigger's
boundary goes after it, and no VC0 TLP is chosen while a set is due or
under way, so the trigger meets one of the two items, never both (section
2.1). Up to six VC1 TLPs can be ahead,
five in the egress queue and one in the waiting place, whose credit has
already returned to its source (section 6.1). They leave back to back when
the card advertises the VC1 credits that section 6.1 requires, and the bound
is given for such cards only. TL_STATUS bit 2 marks a link whose card
advertised fewer. The lane transmit FIFO is kept full by the core, so a
column waits 8 column times in it, and the gearbox adds up to 6 gear_clk
cycles.

A VC0 replay does not hold a trigger back, because a waiting VC1 TLP goes
first at every boundary of the replay. The bound does not hold while the
egress link replays VC1 or is in Recovery. Recovery lasts up to 150 us.

A host trigger is bounded only while MAC_CONTROL[0] is clear, as it is after
reset. With that bit set the root's own pause frames hold every frame of the
host, so a trigger frame can wait at the host for as long as the bulk FIFO
stays above its lower pause level, and it never reaches the RGMII pins from
which the bound is counted.

9.4 Round Trips and Buffers
---------------------------

The replay buffers and the receive classes must cover the Ack or credit round
trip at full rate plus one maximum TLP. The round trips are derived in the
next table.

.. budget: round

====================================  =======  ==========  =======
Term (us)                             VC0 Ack  VC0 credit  VC1 Ack
====================================  =======  ==========  =======
Transmit pipeline                     0.200    0.200       0.200
TLP on the wire                       1.979    1.979       0.229
Receive path and check                0.450    0.450       0.450
Entry read out to the crossbar        0.000    1.514       0.000
Coalescing (1 KB or the quiet timer)  10.000   10.000      0.000
Wait at the far transmitter           3.646    3.646       3.646
DLLP on the wire                      0.063    0.063       0.063
DLLP receive and purge                0.450    0.450       0.450
Round trip (us)                       16.788   18.301      5.038
Bytes sent in it                      2417     2635        725
====================================  =======  ==========  =======

The coalescing term takes the longer of 1 KB at line rate (7.1 us) and the
10 us quiet-link timer. The far transmitter can be sending the largest item
and then owes up to seven VC1 TLPs and one other DLLP before the Ack or
UpdateFC. The next table compares each buffer with its need.

.. budget: buffers

============================  ==========  ==========  =====
Buffer                        Needed      Provided    Ratio
============================  ==========  ==========  =====
VC0 replay                    2702 bytes  8192 bytes  3.0
VC1 replay                    23 TLPs     32 TLPs     1.4
VC1 posted credits of a card  23          23          1.0
Posted data class             2920 bytes  8192 bytes  2.8
Completion data class         2920 bytes  4096 bytes  1.4
Header credits per class      11          32          2.9
Smallest TLP at full rate                 85 bytes
============================  ==========  ==========  =====

The VC1 posted credits of a card are the least that section 6.1 lets a card
advertise, which the VC1 round trip sets as it does for the VC1 replay
buffer. The credit round trip counts the read-out of the entry that the credit
belongs to. The receive queue reads a 64-DW posted entry twice, once for the
ECC scan before its descriptor is offered and once to send it, and its limit
moves 109 core_clk cycles (1.514 us) after the entry was committed. That is
the longest time measured in the line-rate case of the receive unit test,
which fails when an entry takes longer. At line rate the next 256-byte entry
arrives 1.979 us after the one before, so an entry never waits for another
entry's read-out.

Header credits are derived for 256-byte TLPs at full rate. With 32 header
credits a class keeps full rate for TLPs of 85 bytes or more on the wire.
With the read-out counted the posted class holds 2.8 times its need. The
completion class holds 4096 bytes (256 credits of 16 bytes) against the 2635
bytes sent in the credit round trip of 18.301 us plus one 285-byte TLP,
which is 1.4 times its need.

9.5 Receive Sampling Window
---------------------------

The receive eye is derived in the next table from the bit time of 2.083 ns.
The tap is 25 ps (assumed), and every figure but the bit time is assumed.

.. budget: window

======================================================  ======  ====
Item                                                    ps      Taps
======================================================  ======  ====
Bit time                                                2083.3  83.3
Card transmitter jitter and duty-cycle error (assumed)  250.0   10.0
Channel ISI and crosstalk (assumed)                     250.0   10.0
Root edge-clock jitter (assumed)                        100.0   4.0
IDDRX2F setup and hold window (assumed)                 300.0   12.0
DELAYF step (assumed)                                   25.0    1.0
Eye at the sampler                                      1158.3  46.3
Needed to track, two probe offsets and a step           275.0   11.0
Margin                                                  883.3   35.3
======================================================  ======  ====

The delay range, the wrap and the tracking rate are derived in the next
table.

.. budget: range

==============================  ===============  =============================
Item                            Value            Note
==============================  ===============  =============================
DELAYF range                    128 taps         3.20 ns, 1.54 bit times
Bit length                      83.3 taps        measured 83 or 84
Guard taps                      16 and 111       span 95 taps
Centre after a wrap             100 or 27        11 moves to the far guard
Probe at a guard                taps 11 and 116  inside 0 to 127
Longest bit that wraps          94 taps          tap above 22.2 ps
Extended AOS at the worst rate  0.375 per AOS    every 682.7 us
Drift followed                  48.8 ps/ms       one tap per two AOS intervals
Probe in an AOS body            47 gear cycles   52.0 available
Wrap in an extended AOS body    200 gear cycles  229.5 available
Scan of every pair              31.30 us         limit 62.72 us
Connector skew                  2 bit times      bit slip and deskew FIFO
Deskew depth                    8 symbols        needed 3
==============================  ===============  =============================

The range of 128 taps covers one bit and the eye needed for tracking, so every
phase offers a usable eye. Connector skew of two bit times is never taken up
by the delay. Bit slip in the gearbox and the deskew FIFO cover it. After a
wrap the centre lands 11 or 12 taps inside the far guard. A wrap needs a
measured bit shorter than the guard span of 95 taps, so it works for any tap
above 22.2 ps. Tracking follows a sustained drift of 48.8 ps per millisecond at
the reset AOS interval, and the probe offset of 5 taps absorbs a faster step
before the next probe of that side.

The probe and the wrap are counted in gear_clk cycles through the
controller's states, from the ALN or ALX group to the return on centre. The
body available is the body length less 3 cycles, an estimate of the receive
pipeline from the pin to the group, so the probe has one cycle to spare. The
scan time is estimated from the same states, 34 cycles a tap, centring from
tap 127 and nine bit slips. Its limit is set by Recovery. The far end sends 8
TS1 and then COM for T_SCAN_TX, this end enters Recovery on the first TS1 and
its receive path (0.62 us later), and it starts its scan 2 us after its own
entry, which leaves 38.72 us. The estimate of 38.77 us misses that limit by
less than its own error, so the scan has no margin and can run into the far
end's training sets. The testbench must measure the scan time, and the
controller must shorten it, for example by rotating the eye finder while the
delay settles, which would save 6 cycles a tap.

9.6 RGMII
---------

RGMII runs at 125 MHz double data rate with the PHY's internal delays enabled
in both directions, so the root sends clock and data edge-aligned and samples
data centred on the received clock. RXC enters on PCLKT1_0 and reaches the
IDDRX1F through the primary clock network, and the data input delay
compensates that clock-tree delay. The budget is given in the next table, in
nanoseconds for each edge.

.. budget: rgmii

========  ==========================================  ==============
Path      Item                                        ns
========  ==========================================  ==============
Receive   PHY data valid before RXC, internal delay   1.20 (assumed)
Receive   PHY data valid after RXC                    1.20 (assumed)
Receive   Board skew, RXC to RXD                      0.10 (assumed)
Receive   IDDRX1F setup with clock-tree compensation  0.50 (assumed)
Receive   IDDRX1F hold with clock-tree compensation   0.50 (assumed)
Receive   Setup margin                                0.60
Receive   Hold margin                                 0.60
Transmit  ODDRX1F skew, TXC to TXD                    0.25 (assumed)
Transmit  Board skew, TXC to TXD                      0.10 (assumed)
Transmit  PHY skew accepted, internal delay           0.50 (assumed)
Transmit  Skew margin                                 0.15
MDIO      MDC, core_clk / 32                          2.25 MHz
========  ==========================================  ==============

The MAC is the eth_mac unit. It carries the receive port of Root Card
Interfaces, section 10, twice, as trigger_rx_* for the trigger FIFO and
bulk_rx_* for the bulk FIFO, and the transmit port as tx_*. MDIO leaves as a
value and a drive enable (eth_mdio_out, eth_mdio_drive), which the top level
joins into the bidirectional pin, and the root drives both levels while it
owns the line.

The MAC runs at 1000 Mb/s only. Each RXD and RX_CTL input passes a DELAYF in
SCLK_ZEROHOLD mode, meant to match the clock-tree insertion, and an IDDRX1F
clocked by eth_rx_clk. The rising edge carries the low nibble and RX_DV, and
the falling edge the high nibble and RX_DV xor RX_ER. Each output leaves an
ODDRX1F on eth_tx_clk, and TXC comes from an ODDRX1F with D0 high and D1 low,
so clock and data change together and the PHY's delay centres them.

The RGMII registers were placed and routed alone on their pins with
nextpnr-ecp5 0.11.1. It wrote DEL_VALUE 0 and no mode for the SCLK_ZEROHOLD
delays (a USER_DEFINED delay of 20 taps is written as 20), so the bitstream
holds no compensation of the RXC clock tree. Until the insertion delay is
taken from the timing database and set as a USER_DEFINED value, the receive
window of the table above is not met by construction and is unchecked.

A received frame is taken from a preamble of at least one 55h byte after an
idle line. It is committed to a FIFO only when it is 64 to 1,518 bytes long
with its FCS, has a good FCS, had no RX_ER and carries the root's address. A
pause frame (EtherType 8808h, opcode 0001h, to 01-80-C2-00-00-01 or to the
root) is acted on and not passed on. Every other frame is dropped and
counted (section 8.5). A frame of EtherType 88B5h with KIND 01h goes to the
trigger FIFO and any other frame to the bulk FIFO. Until KIND is known the
first words go to both FIFOs, and the FIFO that is not chosen drops them. The
port word holds four bytes in wire order from bit 0. The sender's padding of
a short frame reaches the bridge, because the MAC cannot tell it from
payload, so the bridge takes the length of a host frame from BYTES.

A frame is sent only when its last word is in the transmit store. The MAC
pads it with zeros to 60 bytes, adds the FCS and leaves 13 idle bytes after
it. tx_ready opens for a frame only while 379 words (a 1,514-byte frame) are
free, and stays open until the last word of the frame. A frame longer than
1,514 bytes is taken whole and dropped.

The FIFOs are given in the next table. A word is 35 bits wide: 32 data bits,
the last flag and the byte count of a last word. A frame FIFO holds one word
less than its RAM, because its full flag is registered. The transmit store
reads its block RAM on core_clk, and a pusher moves each committed frame into
the crossing FIFO at up to one word every second cycle (144 MB/s against the
125 MB/s sent), because a block RAM output is too slow for the 167 MHz
out-of-context target.

=================  =====  ======  ==========  ============================
FIFO               Words  Bytes   Storage     Clocks
=================  =====  ======  ==========  ============================
Bulk receive       4,096  16,384  eight EBR   eth_rx_clk to core_clk
Trigger receive    32     128     LUT RAM     eth_rx_clk to core_clk
Transmit store     1,024  4,096   two EBR     core_clk
Transmit crossing  16     64      LUT RAM     core_clk to eth_tx_clk
=================  =====  ======  ==========  ============================

A trigger frame must fit the trigger FIFO whole, so it carries at most 124
bytes without its FCS (six TRIGGER records). A longer one is dropped as a
frame without room. The bridge must read a committed frame at 125 MB/s on
average to keep up with the line, and a FIFO presents at most one word every
second cycle in a sustained run (144 MB/s).

The host's bulk frames are paced by its window on BACK (Root Card
Interfaces, section 9.1) and not by pause frames, because a pause also holds
the host's trigger frames. The bridge takes a frame's SEQ, and so
acknowledges it, when it reads the frame header, so the frame whose records
it is carrying out stays in the bulk FIFO after its acknowledge. The window of
14,336 bytes is derived from the room of the bulk FIFO in the next table.

==========================================================  ======
Occupant of the bulk FIFO                                   Bytes
==========================================================  ======
Room, 4,095 words                                           16,380
Frame being carried out, 1,514 bytes in 379 words           1,516
One acknowledge-only frame, 60 bytes in 15 words            60
Last frame received and not committed: a pause frame        60
Room left for the window                                    14,744
Window                                                      14,336
Margin                                                      408
==========================================================  ======

A frame in the window counts its FCS, and the FIFO holds it without the FCS
in whole words, so it never takes more of the FIFO than it counts in the
window. The words of a frame that is not committed stay until the next frame
starts. Of the host's frames outside the window that is a pause frame, or the
first four words of a trigger frame, which are dropped once its KIND is
known. These terms hold however long the bridge waits, so the bulk FIFO
cannot overflow while the host keeps the rules.
In the congestion run of the top-level testbench, a card that returns each
posted credit 20 us after its write held the bulk reader, and the bulk FIFO
peaked at 1,698 words with no frame dropped.

The host keeps its line busy when the window covers the bytes that it sends
from the start of a frame until the frame's acknowledge arrives. With the
root sending little, that round trip is derived in the next table in byte
times at 1 Gb/s.

==========================================================  ==========
Term                                                        Byte times
==========================================================  ==========
Host frame: preamble and 1,518 bytes                        1,526
Both PHYs and 100 m of cable, out and back (assumed)        300
Commit, pointer crossing and frame header read (estimate)   50
Acknowledge timer, 20 us                                    2,500
Acknowledge-only frame built and stored (estimate)          70
Acknowledge-only frame: preamble and 64 bytes               72
Host reaction to the acknowledge (assumed)                  128
Round trip                                                  4,646
Window needed, 1,518 bytes counted of every 1,538 sent      4,586
==========================================================  ==========

The window holds 9,750 bytes more than that. When the root also sends at
line rate, the acknowledge rides on its next frame, which waits for up to 12
us for the frame on the wire to end, then up to 2,628 byte times behind the
transmit store and 1,538 for its own frame, so the round trip reaches about
7,700 byte times and the host needs a window of about 7.6 KB. The bulk FIFO
is 16 KB so that the window covers it. In the short host rates run the host
carries 106.5 MB/s of payload into the root (100% of the wire) while the
root carries 84.9 MB/s out, with a window peak of 9,104 bytes.

With MAC_CONTROL[0] set, the MAC sends a pause frame with PAUSE_QUANTA when
the bulk FIFO holds the pause level of words, the words of the frame being
received included, and sends it again when half of those quanta have passed
with the level still high. When the level falls below the lower level it
sends a pause frame with zero quanta. A pause frame waits for the end of a
frame on the wire and goes ahead of the next one, paused or not. Such pauses
hold host triggers too (section 9.3). After a received pause frame the MAC
starts no frame for the quanta given, 512 bit times each, within one quantum,
and a pause frame with zero quanta ends the wait.

The pause level of 1,120 words leaves room for every byte that can still
arrive once the level is reached. The terms are given in the next table in
byte times at 1 Gb/s, which bound the bytes written.

==========================================================  ==========
Term                                                        Byte times
==========================================================  ==========
Level seen in eth_tx_clk and pause frame chosen             8
Frame of the root already started: preamble, 1,514 bytes,   1,539
FCS and gap
Pause frame: preamble and 64 bytes                          72
Both PHYs and 100 m of cable, out and back (assumed)        300
Host MAC reaction to the pause frame (assumed)              128
Host frame already started: preamble and 1,518 bytes        1,526
Total                                                       3,573
Room above the level: 16,380 less 4,480 bytes               11,900
Margin                                                      8,327
==========================================================  ==========

The plan's estimate of 3.2 KB counted the three frames alone. In the pause_tx
run of the unit testbench, with pause sending set, a host model that reacts
1 us after the pause frame and root frames of 1,514 bytes on the wire, the
bulk FIFO peaks at 1,516 words.

Each framer is reset synchronously to its own clock, by its domain reset or
the core reset, from the fourth edge of that clock after the reset is
asserted, and a framer whose clock has stopped is reset once it runs again.
The frame FIFOs, the event registers and the transmit crossing sample the
framers on the same clock without being reset with them, so they never see a
framer output change between edges. The transmit crossing's read side is reset
one edge after its framer.

A reset of eth_rx alone resets the receive framer only. The frame in progress
is never committed, its words are dropped when the next frame starts, and
frames already committed stay in their FIFOs, as does a frame committed before
the framer is held. The receive ports present no new frame while the eth_rx
reset is seen in core_clk, and finish a frame that they have started. A reset
of eth_tx alone cuts the frame on the wire, which the host drops by its FCS,
and empties the 16-word FIFO into eth_tx_clk through its joint reset, so the
frames waiting whole in it are lost. The rest of a frame that had partly
entered that FIFO is dropped from the frame store, so no tail of it is sent
as a frame. With short frames the cut frame can have left the FIFO while the
next waits whole in it and a third has partly entered it, so up to three
frames are lost. The host finds them from the gap in SEQ, and the frames
behind them in the store are sent once eth_tx has returned. tx_ready stays low
for a new frame while the eth_tx reset is seen in core_clk, and a frame
already started on the port is taken whole. The FIFO pointers, the settings
and the event crossings on the Ethernet side are reset by the core reset
through their own synchronizers, so a core reset empties every FIFO and resets
both framers.

The clock crossings of the MAC are listed in the next table.

===========================================  ==========================================
Crossing                                     Mechanism
===========================================  ==========================================
eth_rx_clk to core_clk, received frames      frame FIFO, committed pointer stepped one
                                             word every second cycle in Gray code, two
                                             flops
core_clk to eth_rx_clk, read pointer         the same, word by word
core_clk to eth_tx_clk, frames to send       async_fifo_body of 16 words, Gray
                                             pointers, joint reset with eth_tx
core_clk to eth_rx_clk and eth_tx_clk,       eth_settings_sync: toggle handshake,
settings                                     held word loaded again after each
                                             acknowledge
eth_rx_clk and eth_tx_clk to core_clk,       cdc_handshake of the counter slot
counter events
eth_rx_clk to eth_tx_clk, received quanta    cdc_handshake, acknowledge back to
                                             eth_rx_clk
eth_rx_clk to eth_tx_clk and core_clk,       two-flop synchronizer
pause level flag
eth_rx_clk and eth_tx_clk to core_clk,       two-flop synchronizer
domain running
core_clk to eth_rx_clk and eth_tx_clk, core  asynchronous assert, release through two
reset                                        flops
MDIO input to core_clk                       two-flop synchronizer
===========================================  ==========================================

A FIFO word is written at least three read-clock edges before the pointer
that covers it is seen, so the write of the RAM to its read is not a
same-cycle path.


9.7 SPI Flash
-------------

The flash clock is a core_clk register driven out through USRMCLK. The flash
drives MISO after the falling clock edge and samples MOSI on the rising edge.
The root launches MOSI with the falling edge and samples MISO with the core_clk
edge that raises the clock. The figures of the path are given in the next
table.

.. budget: flashin

===========================================  =====
Figure                                       ns
===========================================  =====
Flash clock low to output valid (assumed)    8.00
Flash data setup (assumed)                   2.00
Flash data hold (assumed)                    3.00
Flash read clock limit (MHz) (assumed)       50.00
USRMCLK register to pin, shortest (assumed)  2.50
USRMCLK register to pin, longest (assumed)   8.00
Data register to pin, shortest (assumed)     1.50
Data register to pin, longest (assumed)      5.00
MISO pin to register, longest (assumed)      3.00
Board trace, each way (assumed)              0.30
Register setup (assumed)                     0.50
===========================================  =====

The margins for two dividers of core_clk are given in the next table.

.. budget: flash

=======  ====  ===========  ===========  ============  ===========
Divider  MHz   Half period  Read margin  Setup margin  Hold margin
=======  ====  ===========  ===========  ============  ===========
2        36.0  13.89        -6.21        9.09          4.09
4        18.0  27.78        7.68         22.98         17.98
=======  ====  ===========  ===========  ============  ===========

The flash clock is core_clk divided by 4, 18 MHz. A divider of 2 fails the
read path.

The flash controller sends the commands of a 3-byte-address SPI flash in mode
0: read (03h), sector erase of 4 KB (20h), page program (02h), status read
(05h), and a write enable (06h) ahead of every erase and program. After an
erase or a program it reads the status register until its busy bit (bit 0)
clears, and only then reports itself idle. Chip select is raised for 9
core_clk cycles (125 ns) between commands. The flash clock rises two core_clk
cycles after chip select falls, and chip select rises with the last falling
clock edge. A read or a program moves 1 to 128 bytes between the flash
and a buffer of 32 words in LUT RAM, so a 256-byte page takes two programs. A
program that runs past the end of its page wraps within the page, as the
flash does.

The golden image occupies the flash from 00_0000h to 3F_FFFFh (4 MB), which
is taken to hold an uncompressed LFE5U-85F image (an assumed figure, to be
checked against the packed bitstream). An erase or a program whose
address lies below 40_0000h is refused: no command reaches the flash and
STATUS[1] is set. Reads of the golden region are allowed. The region is a
parameter of the controller (GOLDEN_END) and reads back at offset 18h.

9.8 Figures Taken from the RTL
------------------------------

The budget reads the following figures from the RTL and fails when they differ
from the figures that it assumes.

.. budget: rtl

==========================  ==================  ======  ===
File                        Figure              Budget  RTL
==========================  ==================  ======  ===
rtl/lane/gear/pair_ctrl.sv  probe_offset        5       5
rtl/lane/gear/pair_ctrl.sv  probe_settle        4       4
rtl/lane/gear/pair_ctrl.sv  probe_window        8       8
rtl/lane/gear/pair_ctrl.sv  gather_cycles       6       6
rtl/lane/gear/pair_ctrl.sv  wrap_align_cycles   20      20
rtl/lane/gear/pair_ctrl.sv  scan_settle         8       8
rtl/lane/gear/pair_ctrl.sv  scan_window         16      16
rtl/lane/gear/pair_ctrl.sv  guard_low           16      16
rtl/lane/gear/pair_ctrl.sv  guard_high          111     111
rtl/lane/gear/pair_ctrl.sv  align_slips         12      12
rtl/lane/core/deskew.sv     deskew_depth        8       8
rtl/lane/core/ltssm.sv      t_scan_tx_us        64      64
rtl/lane/core/lane_pkg.sv   aos_columns         24      24
rtl/lane/core/lane_pkg.sv   extended_columns    95      95
rtl/lane/core/link_regs.sv  aos_interval_us     256     256
rtl/lane/gear/lane_gear.sv  prime_level         6       6
rtl/lane/gear/lane_gear.sv  transmit_fifo_log2  3       3
rtl/tl/link/ll_tx.sv        quiet_timer_us      10      10
rtl/tl/link/ll_tx.sv        refresh_tick_us     16      16
rtl/tl/link/ll_tx.sv        refresh_ticks       7       7
==========================  ==================  ======  ===

9.9 Figures That Disagree
-------------------------

Where two figures disagree, the external one (from the requirements) is kept.

VC1 Ack coalescing against the trigger bound. With VC1 Acks coalesced like the
others, the VC1 round trip is 16.8 us, in which up to 74 trigger TLPs of
0.229 us can be sent, so the VC1 replay buffer would need 75 entries. A full
buffer of 32 entries would stop VC1 for up to a round trip, 16.8 us against
the 5 us bound. The bound is kept, and VC1 Acks go at the next packet boundary,
which cuts the round trip to 5.04 us and the need to 23 entries.

AOS interval against the payload share. The AOS, the extended AOS at its worst
rate and the requests take 1.266 us per AOS interval. With the UpdateFC
refresh of the six idle types and the UpdateFCs of three active types this
takes the share under 85% below 76.2 us, so the product keeps AOS_INTERVAL at
77 us or more (section 9.2).

Host window against host line rate both ways. With the root sending at
line rate, an acknowledge reaches the host about 7,700 byte times after the
start of its frame, so line rate needs a window of about 7.6 KB, more than
the 6,552 bytes that an 8 KB bulk FIFO leaves for it. The bulk FIFO is 16 KB
(eight EBR) and the window 14,336 bytes (section 9.6).

Trigger latency. The earlier estimate of 4.11 us counted one shared waiting
place, five VC1 TLPs ahead and no transmit FIFO. With a waiting place per
channel, the waiting VC1 place, the grant window and the lane FIFO, the worst
case is 4.546 us, and 4.596 us with the register stages of the crossbar ports
(section 9.3), inside the bound.
