Root Card Interfaces
====================

The root card carries a PCIe-style transaction layer and data link layer on
each of its five slot links. Requests and completions enter from a slot link
or from the host bridge, cross the six-port routing crossbar, and leave
through the transmit assembler and link layer of the egress link. A
bit-exact reference model gives the symbols that each egress link must send
for a stimulus (section 8).

Field layouts follow the PCI Express Base Specification (chapter
"Transaction Layer Specification" for headers and ECRC, chapter "Data Link
Layer Specification" for DLLPs, sequence numbers and LCRC). Where this card
departs from it, the text below says so.

1 Link Format
-------------

1.1 Symbols and Lanes
~~~~~~~~~~~~~~~~~~~~~

A link carries bytes striped over its three lanes in order: byte 0 of a
packet on lane 0, byte 1 on lane 1, byte 2 on lane 2, byte 3 on lane 0 of
the next symbol time, and so on. Every packet and every ordered set starts on
lane 0. A packet that ends before lane 2 is filled with PAD up to the next
multiple of three symbols. Between packets and ordered sets the transmitter
sends idle columns (PAD on all three lanes).

The control symbols are listed in the next table. In the reference model
and its files a symbol is written as nine bits: a K flag in bit 8 and the
byte in bits 7:0 (STP is 1FB, the data byte 3C is 03C).

======  ======  =====  ==============================================
Symbol  Code    Value  Use
======  ======  =====  ==============================================
COM     K28.5   1BC    first symbol of every ordered set
STP     K27.7   1FB    start of a TLP
SDP     K28.2   15C    start of a DLLP
END     K29.7   1FD    end of a good packet
EDB     K30.7   1FE    end of a nullified TLP
PAD     K23.7   1F7    fill after END up to lane 2
======  ======  =====  ==============================================

Ordered sets (TS1, TS2 and the alignment ordered set) belong to the lane
unit and are not defined here.

1.2 TLP Framing
~~~~~~~~~~~~~~~

A TLP is sent as the symbols in the next table, in this order. The header,
payload and ECRC are the bytes that the transmit assembler delivers
(section 3.4), and the link layer adds the sequence field, the LCRC, the
framing symbols and the fill.

=============  ======================  =========================================
Offset         Bytes                   Content
=============  ======================  =========================================
0              1                       STP
1              1                       sequence field byte 0
2              1                       sequence field byte 1
3              12 or 16                header (3 DW or 4 DW)
15 or 19       4 x Length              payload, TLPs with data only
next           4                       ECRC
next           4                       LCRC
next           1                       END
next           0 to 2                  PAD up to a multiple of 3 symbols
=============  ======================  =========================================

A TLP thus occupies 24 symbols plus its header beyond 3 DW and its payload,
rounded up to a multiple of three. A 256-byte write with a 4-DW header takes
284 symbols and is sent as 285.

The sequence field carries the 12-bit sequence number and, in the bit that
PCIe reserves, the sequence space. Space 0 belongs to VC0 and space 1 to
VC1, and each space counts on its own from 0 after link-up, modulo 4096.

======  =====  ===========================================
Byte    Bits   Content
======  =====  ===========================================
0       7      sequence space (0 for VC0, 1 for VC1)
0       6:4    zero
0       3:0    sequence number bits 11:8
1       7:0    sequence number bits 7:0
======  =====  ===========================================

The LCRC is computed over the two sequence field bytes and every byte of the
header, payload and ECRC, exactly as PCIe computes it:

* polynomial 04C11DB7h and seed FFFFFFFFh,
* bytes taken in link order, and bit 0 of each byte shifted in first,
* the remainder complemented,
* result bit 8k+j placed in LCRC field bit 8k+7-j, and the field sent most
  significant byte first (field bits 31:24 at the lowest offset).

The effect is that the coefficient of x^31 is the first LCRC bit on the
link. The same four bytes are obtained from the reflected CRC-32 of IEEE
802.3 sent least significant byte first, which is how the reference model is
cross-checked.

1.3 TLP Header
~~~~~~~~~~~~~~

Headers use the PCIe field layout. In the tables below DW n byte 0 is the
first byte of the DW on the link, and bit 7 of a byte is its most
significant bit. Fields that are not named are zero (T9, T8, Attr, LN, TH,
AT, the processing hint and every reserved bit).

The first DW is common to every TLP.

======  =====  ===========================================================
Byte    Bits   Field
======  =====  ===========================================================
0       7:5    Fmt: 000 3 DW no data, 001 4 DW no data, 010 3 DW with
               data, 011 4 DW with data
0       4:0    Type: 00000 memory request, 01010 completion, 10010 message
               routed by ID
1       6:4    TC: 0 on VC0, 7 on VC1
2       7      TD, always 1 (every TLP carries an ECRC)
2       6      EP, poisoned
2       1:0    Length bits 9:8 (in DW, 0 means 1024)
3       7:0    Length bits 7:0
======  =====  ===========================================================

The card uses the TLP forms listed in the next table.

==================  =====  ======  =============================================
Form                Fmt    Type    Use
==================  =====  ======  =============================================
MRd                 000    00000   memory read, address below 4 GB
MRd (64-bit)        001    00000   memory read, address at or above 4 GB
MWr                 010    00000   memory write, address below 4 GB
MWr (64-bit)        011    00000   memory write, address at or above 4 GB
Cpl                 000    01010   completion without data
CplD                010    01010   completion with data
MsgD                011    10010   trigger message, one DW of payload
==================  =====  ======  =============================================

Memory requests carry the requester, tag, byte enables and address as in the
next table. A 64-bit address uses a 4-DW header, and it is used only when
address bits 63:32 are not all zero.

=======  ======  =====  ================================================
DW       Byte    Bits   Field
=======  ======  =====  ================================================
1        0, 1           Requester ID (bus 15:8, device 7:3, function 2:0)
1        2              Tag
1        3       7:4    Last DW BE (0000 when Length is 1)
1        3       3:0    First DW BE
2        0 to 3  31:2   address 31:2, 3-DW header
2        0 to 3  31:0   address 63:32, 4-DW header
3        0 to 3  31:2   address 31:2, 4-DW header
=======  ======  =====  ================================================

Completions carry the completer, status and progress of the read.

=======  ======  =====  ================================================
DW       Byte    Bits   Field
=======  ======  =====  ================================================
1        0, 1           Completer ID
1        2       7:5    Status: 000 SC, 001 UR, 100 CA
1        2       4      BCM, always 0
1        2       3:0    Byte Count bits 11:8 (0 means 4096)
1        3       7:0    Byte Count bits 7:0
2        0, 1           Requester ID
2        2              Tag
2        3       6:0    Lower Address
=======  ======  =====  ================================================

Byte Count is the number of bytes of the read still to be returned,
including those of this completion. Lower Address is address bits 6:0 of
the first byte that this completion returns. Both follow the PCIe rules for
memory read completions, and a completion without data (Cpl) that ends a
read with an error status carries the Byte Count and Lower Address of the
bytes still outstanding.

A trigger message is a vendor-defined message of type 1 (message code 7Fh)
routed by ID, with one DW of payload.

=======  ======  =====  ================================================
DW       Byte    Bits   Field
=======  ======  =====  ================================================
1        0, 1           Requester ID
1        2              Tag
1        3              Message code, 7Fh
2        0, 1           target ID (its bus number selects the port)
2        2, 3           vendor ID, 0000h
3        0 to 3  31:0   trigger number
=======  ======  =====  ================================================

Payload bytes follow the header in address order. The first payload DW is
the DW that holds the first addressed byte, and bytes outside the byte
enables are sent with whatever value the crossbar transfer holds.

1.4 ECRC
~~~~~~~~

Every TLP ends with a 32-bit ECRC over its header and payload, computed with
the LCRC algorithm of section 1.2 and placed in the same bit and byte
order. As in PCIe, bit 0 of the Type field and the EP bit are variant and
enter the calculation as ones, so that a TLP poisoned on its way keeps a
valid ECRC. The ECRC is built by the transmit assembler that sends the TLP
and checked by the receive path of the link that receives it.

1.5 DLLPs
~~~~~~~~~

A DLLP is SDP, six bytes, END and one PAD, nine symbols in all. Byte 0 is
the type, bytes 1 to 3 the content and bytes 4 and 5 the CRC. The types are
given in the next table, where v is the virtual channel (0 or 1) in bits 2:0.

==============================  ===========  =============================
DLLP                            Byte 0       Content
==============================  ===========  =============================
Ack                             0000 0000    space and sequence number
Nak                             0001 0000    space and sequence number
AOS extension request           0011 0000    mask of pairs to wrap
InitFC1-P, -NP, -Cpl            0100 0vvv,   header and data credits
                                0101 0vvv,
                                0110 0vvv
InitFC2-P, -NP, -Cpl            1100 0vvv,   header and data credits
                                1101 0vvv,
                                1110 0vvv
UpdateFC-P, -NP, -Cpl           1000 0vvv,   header and data credits
                                1001 0vvv,
                                1010 0vvv
==============================  ===========  =============================

Ack and Nak place the sequence space in the same bit as the TLP sequence
field.

======  =====  ===========================================
Byte    Bits   Ack and Nak content
======  =====  ===========================================
1       7:0    zero
2       7      sequence space
2       6:4    zero
2       3:0    sequence number bits 11:8
3       7:0    sequence number bits 7:0
======  =====  ===========================================

The flow control DLLPs carry PCIe's 8-bit HdrFC and 12-bit DataFC, without
scaling.

======  =====  ===========================================
Byte    Bits   InitFC and UpdateFC content
======  =====  ===========================================
1       7:6    zero (HdrScale)
1       5:0    HdrFC bits 7:2
2       7:6    HdrFC bits 1:0
2       5:4    zero (DataScale)
2       3:0    DataFC bits 11:8
3       7:0    DataFC bits 7:0
======  =====  ===========================================

The AOS extension request uses PCIe's vendor-specific DLLP type. Bits 3:0
of byte 1 are the mask of the receive pairs that want a delay wrap (bit 3 is
the returned clock, which wraps without an AOS and is never set). Bits 7:4
of byte 1 and bytes 2 and 3 are zero. The receiver sends one extended AOS at
the next column boundary that is not inside a packet or ordered set, at most
8 us after the request's END, and it discards a type 30h DLLP with a zero
mask or any other bit set.

The CRC covers bytes 0 to 3 and is PCIe's DLLP CRC: polynomial 100Bh, seed
FFFFh, bit 0 of each byte first, remainder complemented, result bit 8k+j in
field bit 8k+7-j and field bits 15:8 in byte 4.

1.6 Worked Examples
~~~~~~~~~~~~~~~~~~~

A 4-byte write on VC0 from requester 0100h with tag 12h to address
2000_0040h, payload bytes 01 02 03 04 (crossbar word 0403_0201h), sent
with sequence number 5, gives the following bytes.

=====================  ==============================================
Item                   Bytes (hex, link order)
=====================  ==============================================
header                 40 00 80 01  01 00 12 0F  20 00 00 40
payload                01 02 03 04
ECRC input             41 00 C0 01  01 00 12 0F  20 00 00 40  01 02 03 04
ECRC remainder         B084_D244h after complement
ECRC field             0D 21 4B 22
LCRC input             00 05, then header, payload and ECRC
LCRC remainder         4E9C_8E2Bh after complement
LCRC field             72 39 71 D4
=====================  ==============================================

The 30 symbols of this TLP are:

.. code-block:: text

   1FB 000 005 040 000 080 001 001 000 012 00F 020 000 000 040
   001 002 003 004 00D 021 04B 022 072 039 071 0D4 1FD 1F7 1F7

Four DLLPs with their CRCs follow.

=======================================  ================  ===============
DLLP                                     Bytes 0 to 3      CRC bytes
=======================================  ================  ===============
Ack, space 1, sequence 123h              00 00 81 23       3A 58
UpdateFC-P, VC0, HdrFC 20h, DataFC 100h  80 08 01 00       8C 35
InitFC1-NP, VC1, HdrFC 1, DataFC 0       51 00 40 00       7C AC
AOS extension request, pair 0            30 01 00 00       7A 34
=======================================  ================  ===============

The Ack above is sent as 15C 000 000 081 023 03A 058 1FD 1F7.

2 Crossbar Port
---------------

2.1 Signals
~~~~~~~~~~~

Every crossbar input and output has one port per virtual channel, so a VC1
transfer never waits behind a VC0 transfer. A port carries whole transfers.
A transfer is one descriptor cycle followed, for transfers with data, by one
cycle per payload DW. The signals of one port are listed below, with the
direction seen from the source.

================  =====  ====  ====================================================
Signal            Width  Dir   Meaning
================  =====  ====  ====================================================
xb_valid          1      out   a cycle of a transfer is presented
xb_ready          3      in    the sink takes a cycle of this kind (bit 0 posted,
                                bit 1 non-posted, bit 2 completion)
xb_sop            1      out   descriptor cycle
xb_eop            1      out   last cycle of the transfer
xb_kind           2      out   00 posted, 01 non-posted, 10 completion, in every
                                cycle of the transfer
xb_desc           146    out   descriptor, valid with xb_sop
xb_data           32     out   payload DW, valid when xb_sop is low
================  =====  ====  ====================================================

Payload DWs hold bytes in address order from bit 0, so the byte at the
lowest address of the DW is xb_data[7:0].

2.2 Descriptor
~~~~~~~~~~~~~~

The descriptor fields are listed in the next table, most significant
first. A field that does not apply to the transfer's form is zero.

============  =========  ==============================================================
Field         Bits       Meaning
============  =========  ==============================================================
vc            145        virtual channel
kind          144:143    as xb_kind
message       142        posted only, trigger message rather than memory write
with_data     141        a payload follows (Fmt bit 1)
poisoned      140        EP
length        139:130    Length in DW, 0 means 1024
first_be      129:126    First DW BE (requests)
last_be       125:122    Last DW BE (requests, 0000 when length is 1)
requester     121:106    Requester ID
tag           105:98     Tag
address       97:34      requests: byte address of the first DW (bits 1:0 zero);
                         completions: Lower Address in bits 6:0;
                         messages: header DW2 in bits 63:32 and DW3 in bits 31:0
completer     33:18      Completer ID (completions)
status        17:15      completion status
byte_count    14:3       Byte Count (completions, 0 means 4096)
source        2:0        ingress port, 0 to 4 for links, 5 for the host bridge,
                         7 for a completion made by the crossbar
============  =========  ==============================================================

A read on the crossbar never crosses a 4 KB boundary. A write carries up to
4096 bytes and may cross one, because the transmit assembler cuts it there.
A VC1 transfer is posted and holds at most one DW of payload.

The crossbar passes every field unchanged, with three exceptions that keep
fields which a transfer cannot use off its internal bus. A read leaves with
address bits 1:0 zero. A VC1 transfer leaves with Length 1 when it has data
and 0 without, Last DW BE 0000 and Completer ID 0000h. A VC1 transfer with
more than one data cycle keeps its first DW only.

2.3 Handshake
~~~~~~~~~~~~~

A cycle transfers when xb_valid is asserted and xb_ready is asserted at the
bit of xb_kind. The rules are:

* xb_valid never depends combinationally on xb_ready, and once xb_valid is
  asserted the cycle and all its fields are held until it transfers.
* The cycles of one transfer follow each other on the port without another
  transfer between them, and the source may leave gaps between them.
* A source presents a descriptor only of a kind whose ready bit it sees
  asserted, so a full queue of one kind does not block the others.
* A sink asserts ready for a kind only when it can take the descriptor and
  its whole payload, and it keeps the bit asserted for the data cycles of a
  transfer that has started. The ready bits are register outputs.
* Nothing is presented or accepted while either side is in reset.
* The ready bits of the cycle in which a transfer ends still show the room
  that transfer took. A source presents its next descriptor on the bits of
  a later cycle, because a descriptor presented on a full kind holds the
  port until that kind has room.

At a crossbar input of VC0, posted transfers and completions share one
place and reads have their own. A read waits only for other reads. The data
cycles of a posted write or a completion are taken only once its output
takes it, so until then the port stays held and no other transfer of the
input is taken, while neither could pass it anyway (Root Card
Specification, section 6.4). A read taken after a posted transfer of the
same input leaves for its output only after that posted transfer's last
cycle has, so it commits after it at whatever output.

The crossbar's inputs take the data cycles of a transfer only while it is
connected to its output, so an input's ready bit can be low between the
descriptor and the first data cycle and between data cycles. Every source
holds each cycle until it transfers, as the receive path and the traffic
port do. The sinks behind the crossbar's outputs (the transmit assemblers
and the host bridge) keep the ready bit of a started transfer asserted as
stated above, and the crossbar relies on that to pass one DW a cycle.

A posted transfer is committed at an output when its last cycle transfers.
That is the point at which it counts for the posted epoch of later
non-posted requests and completions on the same channel (section 3.3).

2.4 Routing and IDs
~~~~~~~~~~~~~~~~~~~

An ID names its port by the bus number in bits 15:8. Bus 0 belongs to the
root (the host bridge and the crossbar itself), and bus n+1 to the card on
link n. Memory requests are routed by the address window of each link (set
in the register map), messages by the bus number of their target ID, and
completions by the bus number of their requester ID.

A window is given by a base and a size in the crossbar registers, section
2.9. The size is a power of two of at least 4 KB and the base a multiple of
it. A request hits the window when its address bits 63:12 equal those of
the base at every bit of value at least the size. A window of size zero is
off, which is its reset state. Windows are checked from link 0 to link 4. A
request is routed by the first window that it hits, and finds no route when
that window is its own ingress link's.

A request that hits no window, and a message to its own port, find no route
either. Such a transfer is answered with an Unsupported Request completion
when it is non-posted, and dropped and counted when it is posted. A
completion to an unknown bus is dropped and counted (section 2.9). Completions made by the crossbar carry completer ID
0000h, source 7, no data, and the Byte Count and Lower Address of the bytes
still owed. A completion may go back to the port it came from.

Each output to a link keeps a table of the non-posted requests it has
forwarded. An entry holds the requester ID, the tag, the bytes outstanding
and the address bits 6:0 of the next byte due. A completion from that link
is matched by requester ID and tag, and its entry retires when no bytes are
outstanding or the completion has an error status. A completion that
matches no entry is dropped and counted.

The five tables share 16 entries. An entry is made when a read is handed to
its output, so a read still in the assembler's queue has one. A read is
handed to a link only while more than six entries are free and the link's
own table holds fewer than five entries, live or dead. The room is checked
once a cycle for the reads of all outputs together, the six entries covering
reads already granted toward the links, so more than ten entries can be in
use, never more than 16. A read that waits for room waits at its input as in
section 2.3. A completion is counted
against its entry when the crossbar routes it, a few cycles after it leaves
the receive queue, and the bytes it carries are its Byte Count, or its DWs
less the offset of its first byte when that is smaller.

Every entry has an age, which a sweep of the tables raises by one every
71,800 core_clk cycles. The third sweep that an entry meets comes 143,601
to 215,400 cycles (1.994 to 2.992 ms) after the entry was made. At that
sweep a live entry times out. It is marked dead and answered with a
Completer Abort completion for its bytes outstanding, with their Byte Count
and Lower Address, through the answer register of section 2.5. A completion
that meets it between the sweep and the answer is discarded without being
counted against it, so the answer carries every byte still owed. The
entries that time out at one sweep are answered one at a time in no set
order, and every answer leaves the crossbar within 216,000 cycles (3.000 ms)
of its entry while the requesters' outputs take the answers as they come.
ABORTED counts them.

A timed-out entry retires at the second sweep after its timeout, 143,600
cycles (1.994 ms) later, and any other dead entry at the third sweep that it
meets. Until then a completion that matches it is counted against it and
discarded, and a request with its requester ID and tag is held at its
input (section 2.5). A completion that comes after its entry retired is
dropped as unexpected, or counted against a newer read of the same
requester ID and tag to the same link, so a card must send every
completion well within 2 ms of taking the read.

2.5 Link Down
~~~~~~~~~~~~~

A link goes down when its returned clock is lost, its card is removed (present
line) or its retraining fails. The following takes place in the cycle after
the link is seen down.

* Every non-posted request in the link's egress queues or table is answered
  with a Completer Abort completion (Cpl, status 100) for its bytes
  outstanding, with the Byte Count and Lower Address of those bytes. The
  answers follow the order in which the requests were committed at the
  output, and none is sent for a dead request.
* Every posted transfer and completion in the egress queues is discarded,
  and a discarded VC1 transfer releases its source's VC1 credit.
* The link's receive queues and the transfers held at its crossbar input are
  discarded.
* Every entry in the tables of all other outputs whose requester is on the
  link is marked dead, and so is every non-posted request of such a
  requester still queued at another output. A dead request is still sent,
  and its table entry is dead from the start. A completion that matches a
  dead entry is counted against it and discarded, and the entry retires as
  in section 2.4 or when the link of its own table goes down.
* Until the link is up again, the output accepts every transfer and
  discards it, and answers each non-posted request with an Unsupported
  Request completion.

A non-posted request whose requester ID and tag match a dead entry or a dead
queued request is held at its crossbar input until that entry retires. Later
non-posted requests of the same input and channel wait behind it, and posted
requests and completions of that input may pass it.

The crossbar sees a link down by its link_down pulse and carries out the
steps above as follows. Its own input is flushed for five cycles, which
discards every transfer waiting there except a completion already counted
against its entry, which is still delivered. The entries of requesters on
the link are marked dead in the cycle after the pulse. When the flush has
ended, the entries of the link are answered one at a time through the
crossbar's answer register, each after a scan of the 16 entries, so the
answers are at least 18 cycles apart. A read that was routed to the link
but not yet handed to it is answered with Unsupported Request, as one that
arrives later. The answers follow commit order while no entry of the link
is older than 256 later reads, because the order is kept in 8-bit stamps.
An entry of the link that has timed out and is still waiting for its answer
(section 2.4) is answered by this walk like a live one. A timed-out entry
whose requester's link goes down before the answer gets none.

2.6 VC1 Credits and the Host Bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

VC1 carries trigger messages and memory writes of at most one DW, all of
them posted. On each slot link the root advertises one VC1 header credit and
one VC1 data credit of each type. A VC1 write with more than one DW of
payload is dropped at ingress and counted, a VC1 non-posted request is
answered at ingress with an Unsupported Request completion on VC1, and a VC1
completion is dropped and counted. A card thus has at most one VC1 posted
TLP in the crossbar and the egress queues (section 7 gives the case of a
link that trains again). Its credit returns only when that TLP is granted from
an egress queue, or discarded there. The host bridge holds one VC1 transfer
at a time, and its place is freed at the same point. An egress VC1 queue
therefore never holds more than six transfers. Each transmit assembler
reports the release on the signals below, and the crossbar passes it to the
source.

A card's InitFC advertises at least 23 VC1 posted header credits and 23 VC1
posted data credits, or infinite ones (a field of 0), as Root Card
Specification, section 6.1 derives. A card that advertises fewer is flagged
in TL_STATUS bit 2 at the end of flow-control initialization, and its link
carries its traffic as usual.

==================  =====  ====  ==============================================
Signal              Width  Dir   Meaning
==================  =====  ====  ==============================================
vc1_release         1      out   a VC1 transfer was granted or discarded
vc1_release_port    3      out   its source port, valid with vc1_release
==================  =====  ====  ==============================================

The crossbar releases the credit itself for a VC1 posted transfer that it
drops (no route, its output link down, or discarded at its input when the
source's link goes down), and for one that it delivers to the host bridge,
at the cycle in which its last cycle transfers there. It passes every
release to its source as a one-cycle pulse on that port's in_vc1_release,
two cycles after the assembler reports it. A crossbar-made completion
(source 7) releases nothing.

Trigger records from the host have their own sequence space and acknowledge,
apart from the bulk records, so neither a lost bulk frame nor the pacing of
bulk frames (section 9.1) holds back a trigger.

2.7 Traffic Port
~~~~~~~~~~~~~~~~

The traffic port exists only in the test configuration of the top level,
which a testbench selects with the define TRAFFIC_PORTS. There the crossbar
ports of every link end in a traffic port instead of the crossbar, which is
driven over the register bus (Root Card Specification, section 8.3), and the
crossbar sees every link down. Its source presents transfers to the link's
transmit assembler, and its sink takes every transfer that the link's
receive path presents. The product image has no traffic port. Its
transaction blocks keep the event counters at 28h to 3Ch, SOURCE_CONTROL
and SINK_CONTROL keep their hold bits without effect, and SOURCE_DESC,
SOURCE_SEED, SOURCE_STATUS, SINK_TRANSFERS and SINK_SIGNATURE read 0.

The source keeps one queue per channel. Each entry is a descriptor as in
section 2.2 and a 32-bit seed, and payload DW k of the transfer is
(seed + k x 9E37_79B9h) modulo 2^32, as in the stimulus of section 8.1.
While the hold bit is clear the source presents the head of each queue on
the port of its channel under the rules of section 2.3, with its data cycles
back to back. The entry leaves the queue when its last cycle transfers, and
the order within a queue is the order of the pushes. The head entry is read
from block RAM before it is presented, so a channel presents its next
descriptor eleven cycles after the last cycle of its previous transfer at
the earliest. A VC1 transfer carries at most one DW (section 2.2), so a VC1
entry with data presents its seed in a single data cycle whatever its
length field holds.

The sink asserts every ready bit of both channels while its hold bit is
clear, and counts the transfers and folds every cycle into a signature. The
signature is rotated left by one bit each cycle taken and XORed with the
cycle's content, which is the descriptor folded to 32 bits (bits 31:0 XOR
63:32 XOR 95:64 XOR 127:96 XOR 145:128) on a descriptor cycle and the data
DW otherwise. A VC1 transfer taken by the sink releases its source's VC1
credit at once, as a discard at an egress queue would. A completion made by
the crossbar (source 7) holds no credit and releases nothing. The Unsupported
Request answer to a VC1 request leaves on the link's own crossbar port, so
here the sink takes it and the card gets no answer.

2.8 Crossbar Signals
~~~~~~~~~~~~~~~~~~~~

The crossbar has an input and an output for each channel of each port,
indexed [port][channel], each with the signals of section 2.1 (in_valid,
in_ready and so on at its inputs, out_valid, out_ready and so on at its
outputs). Its other signals are listed in the next table, with the
direction seen from the crossbar.

=====================  =====  ====  ==================================================
Signal                 Width  Dir   Meaning
=====================  =====  ====  ==================================================
in_vc1_release         6      out   pulse, one VC1 credit back to the source of port n
out_vc1_release        5      in    vc1_release of the assembler of link n
out_vc1_release_port   5 x 3  in    vc1_release_port of the assembler of link n
link_up                5      in    the assembler of link n takes transfers (its
                                    accepting output)
link_down              5      in    pulse, link n is seen down
reg_sel, reg_write,    1, 1,  in    register block of section 5, reg_addr is byte
reg_addr, reg_wdata    6, 32        address bits 7:2
reg_ack, reg_rdata     1, 32  out   acknowledge two cycles after the select, and data
=====================  =====  ====  ==================================================

Every output and every ready bit of the crossbar is a register output. A
source's cycles go into registers in the cycle they transfer, a sink's
ready bits go through a few gates of the output into its registers, and
link_up, link_down and the assembler releases are registered before use.

The host bridge (port 5) is always up. A VC1 message is routed at its input
by the bus of its target ID and crosses the crossbar in one pass. It takes 9
core_clk cycles (125 ns) from the cycle its descriptor is taken at an input
to the cycle its last cycle is taken at a free output, and at most 11 cycles
(153 ns) when another VC1 transfer is taken beside it. A message to its own
port, to an unknown bus or to a link that is down takes the route pass of
other transfers, as does a VC1 write, which is routed by window and takes 16
cycles (222 ns). A message whose link goes down after the message was taken
reaches that link's output, whose assembler discards it and releases its
credit, and DOWN_DISCARDED does not count it. Each VC1 transfer ahead of it
for the same output adds at most 7 cycles. These figures come from the
crossbar unit testbench (tests vc1_bypass and vc1_write_alone). The port
stages of the top level (section 2.10) add 4 cycles to a transfer from one
link to another, 13 cycles (181 ns) in all for a message, inside the 250 ns
that the trigger budget (Root Card Specification, section 9.3) takes.

2.9 Crossbar Registers
~~~~~~~~~~~~~~~~~~~~~~

The crossbar block starts at 3000h of the register bus. Its registers are
listed in the next table, where n is a link from 0 to 4. Unused addresses
read 0 and ignore writes.

===============  ===================  ======  ==============================================
Offset           Name                 Access  Fields
===============  ===================  ======  ==============================================
00h              XB_CONTROL           RW      [0] clear counters (write 1, self-clearing),
                                              reads 0
04h              XB_STATUS            RO      [4:0] link_up of each link
10h + 10h x n    WINDOW_BASE_LOW n    RW      [31:12] base address bits 31:12
14h + 10h x n    WINDOW_BASE_HIGH n   RW      base address bits 63:32
18h + 10h x n    WINDOW_SIZE_LOW n    RW      [31:12] size bits 31:12
1Ch + 10h x n    WINDOW_SIZE_HIGH n   RW      size bits 63:32
60h              NO_ROUTE             RO      transfers without a route: requests and
                                              messages, completions to an unknown bus that
                                              match a live table entry, and answers to a
                                              requester on an unknown bus
64h              UNSUPPORTED          RO      Unsupported Request completions made
68h              DOWN_DISCARDED       RO      transfers dropped because their output link
                                              was down
6Ch              UNEXPECTED           RO      completions that matched no table entry,
                                              to a known or an unknown bus
70h              DEAD                 RO      completions discarded against a dead entry
74h              ABORTED              RO      Completer Abort completions made, at a
                                              link-down or a read timeout
===============  ===================  ======  ==============================================

The window registers read back what was written, with bits 11:0 of the low
words zero, and read 0 after a core reset until they are written again.
The counters are 16 bits wide, saturate, and clear on a core reset and on
XB_CONTROL[0]. A window takes effect for requests routed from the cycle after
the write of each of its words, so a window should be written while no
request for it is in flight.

2.10 Top-Level Connection
~~~~~~~~~~~~~~~~~~~~~~~~~

In the product image every port of a link reaches the crossbar through two
register stages, one placed beside the link and one beside the crossbar, so
the route across the die runs from register to register. Each stage
(crossbar_slice) holds the cycle it presents and one spare data cycle, and
its ready bits are register outputs. It asserts the ready bits of its sink
for a new descriptor only in a cycle after one in which it was empty and
took nothing, so the bits it passes on always show the room of every
earlier transfer. During a transfer it asserts the bit of the transfer's
kind while its spare word is free, so a transfer whose sink keeps its ready
bit moves one cycle a clock. The stages keep the rules of section 2.3 at
both of their sides, and their assertions check that a descriptor is only
ever taken into an empty stage.

The other signals of a link pass one register at each side. The delays that
the stages add are given in the next table, in core_clk cycles.

=========================================  ======  ==========================================
Path                                       Cycles  Notes
=========================================  ======  ==========================================
receive path to crossbar input             2       each cycle, when neither stage waits
crossbar output to transmit assembler      2       each cycle, when neither stage waits
last cycle to next descriptor on one port  8       at the earliest, in the unit testbench
                                                   (unit-slice), because each stage
                                                   empties first
vc1_release of an assembler to crossbar    2
in_vc1_release of crossbar to link layer   2       so a VC1 credit returns 4 cycles later
                                                   than at the crossbar's own port
link_up and link_down to crossbar          2
link statistics events to statistics       2
=========================================  ======  ==========================================

The crossbar's link_up of link n is the assembler's accepting output, and
link_down is a one-cycle pulse in the cycle in which link_up falls, both
taken from the link's own registers. Transfers that the crossbar hands to a
link between the fall of accepting and the arrival of link_down are
discarded by the assembler, and the reads among them are answered as reads
of the link's table (section 2.5). The host bridge is wired to port 5
without stages, because it is placed beside the crossbar.

3 Transmit Assembler
--------------------

3.1 Splitting
~~~~~~~~~~~~~

The maximum payload (128 or 256 bytes) is latched when the link enters L0
from Config, as its flow-control initialization ends, and kept through
Recovery. A write is cut at every address that is
a multiple of the maximum payload, which includes every 4 KB boundary, so
no piece carries more than the maximum payload in whole DWs. The pieces of
a write keep its requester ID, tag and order. The first piece takes the
write's First DW BE, the last piece its Last DW BE, and all other DWs are
fully enabled. A piece of one DW has Last DW BE 0000, and its First DW BE is
the original First DW BE when it is the first piece and the original Last DW
BE when it is the last.

A completion is cut so that every piece but the last ends on a 64-byte
boundary and no piece carries more than the maximum payload. A piece that
starts at address A ends at the highest multiple of 64 that is at most
(A rounded down to a DW) plus the maximum payload, or at the end of the
completion if that comes first. Each piece gets the Byte Count of the bytes
left from its start and the Lower Address of its first byte.

The following cases show the rules with a 128-byte maximum payload.

================================  =================================================
Transfer                          Pieces (address, bytes)
================================  =================================================
write 256 bytes at 0FC0h          0FC0h 64, 1000h 128, 1080h 64
write 8 bytes at 0FFEh            0FFEh 2 (first BE 1100), 1000h 6 (DW BE 1111, 0011)
completion 200 bytes, LA 04h,     LA 04h 124 bytes BC 200, LA 00h 76 bytes BC 76
byte count 200
================================  =================================================

3.2 Credits
~~~~~~~~~~~

Each egress link keeps twelve credit pools, PH, PD, NPH, NPD, CPLH and CPLD
for each channel. A TLP needs one header credit and, when it carries data,
one data credit for every 16 bytes of its Length field rounded up. Credits
follow PCIe: the pools start from the InitFC values, a value of 0 in an
InitFC means infinite for that field, each UpdateFC carries the new credit
limit modulo 256 (header) or 4096 (data), and a TLP may be granted when its
need does not take the consumed count past the limit. Every piece of a split
transfer needs its own credits.

3.3 Ordering and Arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has three queues (posted, non-posted, completion), each in the
order of commitment at the crossbar output. Every non-posted and completion
entry records its posted epoch, the number of posted transfers committed
before it on its channel. A channel's granted count advances when the last
piece of a posted transfer is granted. A queue head is eligible when:

* its next piece has the credits it needs,
* for a non-posted or completion head, the channel's granted count has
  reached the head's epoch,
* the channel's waiting place is empty (section 3.4).

Among the eligible heads of one channel, the one committed earliest is
granted, and a split write keeps its place until its last piece is granted.
Hence posted writes pass blocked non-posted requests and completions,
completions pass blocked non-posted requests, a non-posted request may pass
a blocked completion (as PCIe allows), and nothing passes a posted write.

Between a non-posted head and a completion head that can both be granted
now, credits included, the one committed first is granted. A completion
always passes a non-posted head that is blocked on credits, to avoid the
deadlock of two slots that read each other: each card's completions would
otherwise wait behind its reads, whose credits return only when the other
card's completions arrive.

A weighted round-robin chooses between the channels when both have an
eligible head. The channel last granted is granted again while its run is
shorter than its weight, and otherwise the other channel is granted and a
new run starts. After link-up the run of VC0 counts as complete, so VC1 wins
the first contest. The weights are registers of the link block, with reset
values of one TLP for VC0 and eight for VC1, which is more than a VC1 queue
can hold, so a waiting VC1 queue drains before the next VC0 TLP.

3.4 Link Layer Interface
~~~~~~~~~~~~~~~~~~~~~~~~

The transmit assembler hands granted TLPs to the link layer through one
word stream per channel. The signals are listed below, with the direction
seen from the assembler and [c] indexing the channel.

================  =====  ====  ====================================================
Signal            Width  Dir   Meaning
================  =====  ====  ====================================================
tl_room[c]        1      in    the link layer can take a new TLP of channel c
tl_grant[c]       1      out   a TLP of channel c is granted in this cycle
tl_valid[c]       1      out   a word of channel c is presented
tl_ready[c]       1      in    the link layer takes the word
tl_start[c]       1      out   first word of a TLP
tl_end[c]         1      out   last word of a TLP
tl_data[c]        32     out   TLP word, first link byte in bits 31:24
link_up           1      in    the link is in L0 with flow control initialized
mps_256           1      in    maximum payload (1 for 256 bytes), latched when
                                link_up rises
================  =====  ====  ====================================================

A TLP on tl_data is its header, payload and ECRC, which is a whole number of
words. The link layer adds everything else. The rules are:

* Each channel has its own waiting place for exactly one granted TLP, that
  is, a TLP whose tl_grant has been given and whose start word has not yet
  been taken. The arbiter grants channel c only while tl_room[c] is asserted
  and channel c has no TLP waiting. VC1 is thus granted while the VC0 place
  is full.
* tl_room[c] means that the replay buffer of channel c can take a TLP of the
  maximum size and that the sequence window of its space is open. It can
  fall only in the cycle after a grant of channel c or when link_up falls.
* A TLP is granted only when its whole payload is in the assembler's buffer.
  Its words are presented from the cycle after its grant at the earliest and
  without gaps once its start word has been taken.
* At every packet boundary on the wire a waiting VC1 TLP is sent first. That
  includes the boundaries between TLPs of a VC0 replay, because the two
  channels have their own sequence spaces and replay buffers. No VC0 TLP
  starts while the lane unit has a set due or under way (section 3.5).
* The link layer asserts tl_ready for one channel at most in a cycle. Once the
  start word of a TLP is taken, it takes the words up to the end word before it
  takes a word of the other channel. The assembler keeps one ECRC for both
  channels and relies on this.
* When link_up falls, tl_valid falls in the next cycle, and the queues,
  waiting places and credit pools are cleared.

Credits advertised by the card reach the assembler on the signals below.

================  =====  ====  ====================================================
Signal            Width  Dir   Meaning
================  =====  ====  ====================================================
fc_valid          1      in    a flow control DLLP was received with a good CRC
fc_init           1      in    it is an InitFC (1) or an UpdateFC (0)
fc_vc             1      in    its channel
fc_kind           2      in    00 posted, 01 non-posted, 10 completion
fc_header         8      in    HdrFC
fc_data           12     in    DataFC
================  =====  ====  ====================================================

3.5 Lane Unit Data Port
~~~~~~~~~~~~~~~~~~~~~~~

The link layer exchanges whole columns with the lane unit of its link. A
column holds the symbols of lanes 0 to 2, lane l in bits 9l + 8 to 9l, each
as the nine-bit symbol of section 1.1. The signals are listed below, with
the direction seen from the link layer.

==================  =====  ====  ====================================================
Signal              Width  Dir   Meaning
==================  =====  ====  ====================================================
lk_tx_valid         1      out   a column is offered
lk_tx_column        27     out   the column
lk_tx_ready         1      in    the lane unit takes the column in this cycle
lk_tx_pending       1      out   a TLP waits that goes before a due set: a VC1 TLP
                                  granted or due for replay, or a TLP of either
                                  channel that the link layer has chosen, until the
                                  lane unit takes its STP column
lk_tx_set_due       1      in    an AOS or extended AOS is due or under way
lk_rx_valid         1      in    a received column outside an ordered set
lk_rx_column        27     in    the column
lk_rx_error         3      in    per lane, code or disparity error
lk_link_up          1      in    L0 outside pattern mode
lk_link_reset       1      in    the link is neither in L0 nor in Recovery, or is in
                                  pattern mode
lk_recovery         1      in    Recovery
lk_retrain_request  1      out   pulse, go to Recovery
==================  =====  ====  ====================================================

The lane unit takes a column only while lk_link_up is asserted. The rules
are:

* The lane unit tracks packets in the columns that it takes. A packet starts
  with STP or SDP on lane 0 and ends with the column that holds its END or
  EDB.
* Inside a packet the lane unit takes a column in every column time, so the
  link layer must offer the next column of a packet without a gap.
* At a packet boundary the lane unit sends, in this order, the TLP pending
  under lk_tx_pending, its own AOS request, a DLLP offered (SDP on lane 0),
  a requested extended AOS, a due AOS, and any other column offered. When
  nothing is offered it sends an idle column (PAD on all lanes). While
  lk_tx_pending is asserted and no TLP is offered yet, it sends idle
  columns and keeps the boundary for that TLP.
* lk_tx_set_due is a register of the lane unit. It is asserted from the
  cycle after an AOS or an extended AOS falls due until the cycle after the
  set's last column is sent. The link layer chooses no VC0 TLP, new
  or replayed, while lk_tx_set_due is asserted, and the lane unit starts a
  set only while lk_tx_set_due is asserted. A VC0 TLP chosen in the cycle
  in which a set falls due is therefore pending before the lane unit can
  start the set, and goes first. A VC1 TLP granted in the cycle in which a
  set starts goes after the set.
* A due set lets through the VC1 TLPs pending at the boundaries that
  follow, at most six. The lane unit tells a VC1 TLP by the space bit of its
  sequence field (bit 7 of lane 1 in the STP column, section 1.2). The
  lane unit's own AOS request, sent at a boundary with nothing pending, ends
  the window, and every AOS or extended AOS that starts opens a new one. A
  trigger granted before a boundary thus goes before a set due there, and a
  trigger granted during a set waits for that set alone.
* lk_tx_ready is asserted only with lk_tx_valid, and depends on lk_tx_valid
  and on the lane 0 symbol of lk_tx_column in the same cycle.
* Every received column outside an ordered set is passed on in L0, idle
  columns and the lane unit's own AOS requests included, from the cycle in
  which lk_link_up is seen asserted.
* lk_link_up, lk_link_reset and lk_recovery are registered and follow the
  LTSSM state a cycle late.
* Between two periods in L0, lk_link_reset is asserted at both ends of the
  link or at neither, so the two link layers clear their sequence numbers
  and credits together. An end that finds the other end coming back the
  other way goes to Detect before L0 (Root Card Specification, section 2.4).

3.6 Descriptor Store and Link Errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The descriptors of all six queues are kept in one block RAM of four EBR,
64 entries of two 64-bit code words. VC0 entries sit at kind x 16 + index
(0 to 47), and VC1 entries at 48 to 63. A descriptor is packed into 112 bits,
because a completion uses only address bits 6:0 and its completer ID,
status and byte count take the place of address bits 63:32. The two share
those bits by an OR, which relies on the rule of section 2.2 that a field
that does not apply to a form is zero. Each 56-bit half fills data bits 55:0
of a word of the payload's SECDED code, with eight check bits. Bits 63:56 of
the word are zero and are neither stored nor read, so only syndromes of
weight one or three are single-bit errors.

One entry is written per cycle. A VC0 commit that meets a VC1 commit waits
one cycle, and the crossbar port of each channel takes no descriptor in the
cycle after the last cycle of a transfer, so the wait never exceeds one
cycle. The write port is registered ahead of the encoder, so an entry is
written to the EBR in the cycle after its commit, and its queue fetches it no
earlier than the cycle after that. One entry is read per cycle, for a grant or
else for a head fetch, and it is corrected two cycles after its address.

The code is checked on every read. The outcome of a read is given in the
next table.

======================  ==========================================================
Syndrome                Outcome
======================  ==========================================================
zero                    entry used as read
weight one or three     bit corrected, entry used, count_ecc_corrected advances
any other               link error, the entry is never used
======================  ==========================================================

A double-bit error in a descriptor cannot be carried to the wire as poison,
because the queue acts on its length, address and byte enables before the
TLP is built. On a link error the assembler grants and promotes nothing more,
advances count_store_failed and asserts link_error until link_up falls.
link_error makes the link retrain, and its queues are flushed as at any
link-down (section 2.5),
so the crossbar answers the link's non-posted requests with Completer Abort.
A TLP whose first word was taken before the error ends normally. A TLP
granted but not yet started is dropped with the flush, and it is not
counted as discarded. A double-bit error in a payload word still poisons its
TLP. The signals of the descriptor store are listed in the next table, with
the direction seen from the assembler.

====================  =====  ====  ==================================================
Signal                Width  Dir   Meaning
====================  =====  ====  ==================================================
link_error            1      out   a double-bit error was read from the descriptor
                                    store while link_up was asserted, held until
                                    link_up falls, and requests a retrain
count_store_failed    8      out   link errors, saturating, cleared with the other
                                    counters
count_ecc_corrected   16     out   corrected payload words and corrected descriptor
                                    reads, saturating
====================  =====  ====  ==================================================

The epoch and read marks of the queues are kept in LUT RAM beside each queue
and are not covered by the code.

4 Link Layer Rules
------------------

Sequence numbers, Ack and Nak, and replay follow PCIe within each space.
VC0 keeps an 8 KB replay buffer and VC1 its own, and an Ack or Nak acts on
the replay buffer of the space that it names. A Nak or a replay timeout
replays the oldest unacknowledged TLP of that space and everything after
it, byte for byte as first sent. The fourth replay of one TLP takes the link
to Recovery. DLLPs are sent only between packets. A VC1 UpdateFC is sent at
the next packet boundary, and the other Acks and UpdateFCs are coalesced,
one of each per active type for every 1 KB received, or after 9 to 10 us on
a quiet link. Every finite credit type sends its first UpdateFC when
flow-control initialization ends, and sends it again with its current limit
whenever its last UpdateFC is 96 to 112 us old.

5 Register Bus
--------------

The register bus runs on core_clk and has two masters, the host bridge and
the JTAG bridge, which reach it through the register arbiter. Each master
sees the signals of the next table, with the direction seen from the
master, and the arbiter drives the same signals on the bus.

================  =====  ====  ====================================================
Signal            Width  Dir   Meaning
================  =====  ====  ====================================================
bus_req           1      out   request, held until bus_ack
bus_write         1      out   1 for a write, 0 for a read
bus_addr[15:2]    14     out   word address (byte address bits 15:2)
bus_wdata         32     out   write data
bus_ack           1      in    one-cycle acknowledge, ends the request
bus_rdata         32     in    read data, valid with bus_ack
================  =====  ====  ====================================================

A slave acknowledges within 4 cycles of bus_req. The global registers are at
0000h to 0FFFh, the link block of link n at 1000h + 100h x n and its
transaction block at 2000h + 100h x n (n from 0 to 4), and the blocks of the
shared units follow section 11.
Any other address reads DEADBEEFh and is acknowledged. A slave receives
bus_req already decoded for its range, and address bits 7:2. Unused
addresses within a slave's range read 0 and ignore writes.

The arbiter registers the request of the master that it grants and passes
bus_ack and bus_rdata back to that master alone. It grants only while the
bus is idle, so the bus is idle for at least one cycle after every
acknowledge, and a request reaches the bus one cycle after it is raised at
the earliest. The rules for two masters are:

* When both masters request in the same idle cycle, the master that was not
  served last is granted. After a core reset the host bridge wins the first
  tie.
* A master holds its request until its acknowledge and drops it in the next
  cycle, so a waiting master is granted after the access in progress, and
  two masters that keep requesting are served alternately.
* The masters are not ordered against each other. Two accesses to one
  register from different masters take effect in the order of their
  acknowledges.

6 Register Map
--------------

7 Concurrent Events
-------------------

Where two events can meet on one address or resource in one cycle, the
outcome is given in the next table, or the order is stated to be free.

==========================================  ===============================================
Events                                      Outcome
==========================================  ===============================================
two inputs present transfers to one         the output's round-robin per channel and kind
output in one cycle                         takes one, and the order between inputs is free
two inputs write one slot window, or one    the order is free, each write is whole in the
byte, in one cycle                          queue and is never interleaved with the other,
                                            and the byte holds the value of the write
                                            committed last
a read and a write to one address from one  the read is answered after the whole write,
input and channel, write first              because of the posted epoch
a read and a write to one address from      the order is free, and the read returns, for
two inputs                                  each piece of the write, the old or new data
a posted commit and a non-posted commit on  cannot occur, because one port carries one
one channel of one output                   transfer at a time
grant and credit update of one pool         both apply, limit and consumed count are
                                            separate registers, and the update is seen
                                            by eligibility two cycles later
grant of VC1 and a new VC1 transfer from    the release is sent first, and the source
the source it releases                      presents its next VC1 transfer no earlier
                                            than the cycle after vc1_release
a completion from a link and that link      the completion is counted in the table first,
going down                                  and the Completer Abort covers the bytes still
                                            outstanding after it
a completion for a requester whose link     the entry is marked dead in that cycle and the
goes down in that cycle                     completion is discarded
a completion for a link that goes down      the completion is discarded with the queue
in the cycle it commits at the output
a request with the requester ID and tag of  the request is held at its input until the
a dead entry                                entry retires, and the completions and posted
                                            transfers of its input pass it
a non-posted request that cannot move and   the completion moves, because a completion
a completion at one input and channel       never waits for a non-posted request of its
                                            input
a non-posted head blocked on credits and a  the completion is granted
completion head of one channel, at an
egress
a non-posted head and a completion head of  the one committed first at the output is
one channel that can both be granted        granted
a link going down with non-posted TLPs      each is answered with a Completer Abort for
unacknowledged, lost or awaiting replay     its bytes outstanding, and the card discards
                                            the completions it owes
training of a slot link while a VC1         the link initializes flow control, the old
transfer of that slot waits at an egress    transfer's release returns no credit, and the
                                            slot's next VC1 transfer waits at its ingress
                                            until then
two links going down in one cycle           each is handled as if alone, and completions
                                            between them are discarded
one end of a slot link back through Detect  both ends go to Detect before L0, so both link
while the other is in Recovery              layers clear their sequence numbers and credits
                                            (Root Card Specification, section 2.4)
Ack or Nak of one space during a replay     the acknowledged TLPs are purged at once, the
of that space                               TLP on the wire is finished, and a Nak
                                            restarts the replay at the next boundary
maximum payload written while the link      the value before the write is latched
enters L0
register write and hardware update of one   given with each register in the register map
register
==========================================  ===============================================

8 Reference Model Files
-----------------------

8.1 Stimulus
~~~~~~~~~~~~

The reference model reads a stimulus of one event a line. A line starts
with the cycle of its event, and events with one cycle form a step. A step
is applied only when the design is quiet, with every TLP that can be granted
sent. Within a step the link, window and credit events come first, and the
transfers follow, presented in file order one at a time. Transfers from
different inputs to one output reach it in file order only when the
testbench presents them so, and otherwise they belong in separate steps.
Two events that section 7 settles for one cycle are written as two steps,
in the order that section 7 gives.

Text after ``#`` is a comment. Numbers are decimal, or hexadecimal with
``0x``. The events are listed in the next table, where PORT is 0 to 4 for a
link and 5 for the host bridge.

==================================================  =============================================
Event                                               Meaning
==================================================  =============================================
``window PORT BASE SIZE``                           address window of link PORT
``linkup PORT MPS``                                 link enters L0 with maximum payload MPS
``initfc PORT VC KIND HDR DATA``                    InitFC of the card (KIND P, NP or CPL,
                                                    0 or ``inf`` for infinite)
``credit PORT VC KIND HDR DATA``                    credits returned by the card, added to
                                                    the pool
``linkdown PORT``                                   link goes down
``weights PORT VC0 VC1``                            channel weights of link PORT in TLPs
``write SRC VC ADDR BYTES TAG SEED``                memory write from port SRC
``read SRC VC ADDR BYTES TAG``                      memory read from port SRC
``message SRC TARGET NUMBER TAG SEED``              trigger message on VC1 to port TARGET
``completion SRC VC RID TAG BYTES SEED [STATUS]``   completion from the card on link SRC for
                                                    the request RID and TAG in its table,
                                                    carrying its next BYTES bytes
==================================================  =============================================

A request may end with ``rid=ID`` to set its requester ID. By default the
ID is bus 0 for the host bridge and bus n+1 for link n, with device and
function 0. Byte enables are derived from the address and byte count. The
payload DW k of a transfer (counted from 0 at the DW of its first byte) is
(SEED + k x 9E37_79B9h) modulo 2^32.

8.2 Expected Streams
~~~~~~~~~~~~~~~~~~~~

The model writes one file per link, ``linkN.tlp``, with one line per TLP in
the order of its first transmission, after a header line that starts with
``#``. A line holds the channel, the sequence number and the symbol count in
decimal, then the symbols of the TLP from STP to its last PAD as three hex
digits each. The order within a channel is
exact. The order between the two channels depends on timing, so a testbench
compares each channel's stream on its own and checks the merged order only
where the stimulus separates the channels in time. A replayed TLP repeats
its line exactly and is skipped by the comparison.

The model leaves out DLLPs, replays and the sequence window, which it takes
to stay open. Transfers to the host bridge go to ``host.tlp``, one line each
with the channel, the byte count and the header, payload and ECRC bytes in
hex. The counts of dropped, discarded and unanswered transfers go to
``counters.txt``.

8.3 Testbench Script
~~~~~~~~~~~~~~~~~~~~

The top-level testbench does not route. A script generator runs the
reference model on a stimulus and writes, for every step, the transfers that
the crossbar commits at each link output, together with the card's credit
and link events, as a script of one command a line. The testbench pushes the
transfers into the traffic ports over JTAG, plays the card's part with its
slot-card models, and compares what each card receives with ``linkN.tlp``.
Transfers to the host bridge are not played.

Numbers are decimal, except the descriptor words and seed, which are eight
hex digits without a prefix. Text after ``#`` is a comment. The commands are
listed in the next table. The setup commands come before the first step and
are applied before the links train.

==========================================  =====================================================
Command                                     Meaning
==========================================  =====================================================
``mps PORT BYTES``                          setup: maximum payload 128 or 256 of link PORT
``initfc PORT VC KIND HDR DATA``            setup: InitFC of the card, KIND 0 P, 1 NP, 2 Cpl,
                                            0 for infinite
``weights PORT VC0 VC1``                    setup: channel weights of link PORT
``step N``                                  start of step N of the stimulus
``push PORT D4 D3 D2 D1 D0 SEED``           append a transfer to the source of link PORT, D4
                                            holding descriptor bits 145:128 and D0 bits 31:0
``credit PORT VC KIND HDR DATA``            the card returns credits, sending an UpdateFC with
                                            its new limit
``nak PORT VC AFTER``                       the card takes AFTER more TLPs of sequence space VC,
                                            then answers the next one with a Nak as if its LCRC
                                            were bad
``release``                                 clear the hold bit of every source
``await_replay PORT``                       wait until the card of link PORT receives a TLP
                                            again that it has already received
``trigger PORT LIMIT_NS``                   the next push on link PORT is a VC1 transfer whose
                                            TLP must reach the card within LIMIT_NS of the push
``quiet``                                   wait until no card has received a TLP for 10 us,
                                            then set the hold bit of every source
``linkdown PORT``                           remove the card of link PORT and wait for Detect
``linkup PORT``                             insert the card again and wait for L0
``upset PORT KIND BIT``                     invert bit BIT (0 to 127) of the stored descriptor
                                            at the fetched head of link PORT's VC0 queue KIND,
                                            which waits for credit
``store_failure PORT``                      wait until link PORT goes down by itself with no TLP
                                            started at its card, then check TL_STATUS bits 15:8
==========================================  =====================================================

A step of the stimulus becomes its credit and link events, its pushes, a
release and a quiet, in that order, so the order of the transfers at an
output is the order of its commitments in the model.

The commands ``nak``, ``await_replay``, ``trigger`` and ``upset`` have no
stimulus event. They are written in the stimulus as comment lines of their own, which
the reference model ignores, in the form ``# tb: CYCLE COMMAND FIELDS`` (for
example ``# tb: 10 nak 2 0 3``), among the lines of the step of their cycle.
A nak is placed right after its ``step`` command, and the step must send
more than AFTER TLPs of its space on its link. An ``await_replay`` needs a
nak of its link in the same step, and a ``trigger`` stands right before the
transfer line whose VC1 transfer it times. The first of these two in a step
releases the sources, and the pushes after it follow in file order. Two
upsets in one 64-bit word of an entry make a double-bit error, which needs a
``linkdown`` of its link in the same step, played as ``store_failure``, and
every upset needs a VC0 credit of its kind in its step. Steps
are numbered by their cycle, the KIND of a credit is coded as in ``initfc``,
a link without setup or a pool without InitFC gets no transfer, and a line
that cannot be placed is an error.

9 Host Records
--------------

9.1 Frames
~~~~~~~~~~

The host and the root exchange Ethernet II frames of EtherType 88B5h. The
root takes frames addressed to its own MAC address (register MAC_ADDRESS)
and drops every other frame, apart from 802.3x pause frames, which the MAC
acts on. A frame's payload starts with the 12-byte frame header below and
is followed by whole records. Every field of the frame header and of the
records is sent most significant byte first.

======  =====  ===============================================================
Bytes   Name   Content
======  =====  ===============================================================
0       VER    01h
1       KIND   00h bulk, 01h trigger, 02h acknowledge only
2-3     SEQ    sequence number of this frame in the space of its kind
                (zero in an acknowledge-only frame)
4-5     BACK   next bulk sequence number the sender expects
6-7     TACK   next trigger sequence number the sender expects
8-9     BYTES  bytes of records that follow, a multiple of four
10-11   -      zero
======  =====  ===============================================================

Bulk and trigger frames have separate sequence spaces, 16 bits each, and
start at zero after a reset of the core domain or of the bridge (a write of
1 to bit 0 of the bridge's CONTROL register, Root Card Specification,
section 8.6). The root takes a frame whose SEQ equals the next number
expected in its space, and discards every other frame of that space whole,
so a lost frame stops the later ones of its own space until the host sends
it again (go-back-N). A discarded frame's BACK and TACK are still taken.
Each frame the root sends carries its current BACK and TACK. When the root
has taken or discarded a bulk or trigger frame and no frame of its own has
left within 20 us, it sends an acknowledge-only frame. A discarded frame
starts this timer too, because a host whose acknowledge was lost sends the
frame again and would otherwise never learn that it was taken. An
acknowledge-only frame from the host starts no timer. A lost bulk frame never
holds back a trigger frame, because the spaces are separate, the MAC gives
trigger frames a FIFO of their own, and the bridge reads trigger frames with
a reader of their own.

The root paces the host's bulk frames through BACK and sends no pause frame
(MAC_CONTROL[0] resets to 0, Root Card Specification, section 8.5), because a
pause would hold the host's trigger frames too. The host must keep these
rules:

1. It has at most 14,336 bytes of bulk frames sent and not yet acknowledged
   by BACK, each frame counted from its destination address to its FCS. A
   bulk frame is first sent only when it fits in this window, and bulk
   frames are sent in SEQ order.
2. It sends an acknowledge-only frame at most once every 100 us, and only
   once BACK has passed a bulk frame that it sent after its previous
   acknowledge-only frame. A bulk frame without records (BYTES 0) is taken
   like any other, so a host that must acknowledge more often sends one of
   those inside its window.
3. The window never holds a trigger frame back. A host that must meet the
   trigger bound from the moment it has a trigger sends the trigger frame
   ahead of its queued bulk frames.

Within these rules the bulk FIFO cannot overflow, however long the bridge
waits to carry out a frame (Root Card Specification, section 9.6). A frame
that arrives while its FIFO has no room is dropped and counted (MAC counter
7), and a trigger frame is never lost for a full bulk FIFO. A bulk frame can
meet a full FIFO only outside the window, or when the host sends it again
while its first copy still waits in the FIFO, and the host recovers it by
go-back-N like any lost frame.

A frame is dropped, without a sequence check and without an answer, when its
EtherType is not 88B5h, its VER is not 01h, its KIND does not belong to its
FIFO (01h in the trigger FIFO, 00h or 02h in the bulk FIFO), its BYTES is not
a multiple of four, or it ends inside the frame header. The root's own frames
carry at most 1,488 bytes of records, so that the payload stays within 1,500
bytes. Bytes of a frame beyond BYTES are ignored, as the padding of a short
frame is.

The root numbers the bulk and trigger frames that it sends in the same two
spaces of its own. It does not send a frame again, so the host detects a
loss from a gap in SEQ and issues its reads again. Writes are never issued
twice by the root, because a frame sent again by the host carries a SEQ
that has already been taken.

9.2 Records
~~~~~~~~~~~

Every record starts with one header word, followed by the words given for
its type.

======  =====  ===============================================================
Byte    Bits   Field
======  =====  ===============================================================
0       7:0    TYPE
1       7:0    TAG, the host's tag, returned in every answer
2       7:4    last DW byte enables (memory requests)
2       3:0    first DW byte enables (memory requests)
3       7:0    LENGTH in DWs of the data words, 0 means 256
======  =====  ===============================================================

The record types are listed in the next table.

=====  ============  ==========  ===============================================
TYPE   Name          Direction   Words after the header
=====  ============  ==========  ===============================================
01h    REG_READ      to root     register byte address
02h    REG_WRITE     to root     register byte address, data
03h    MEM_READ      to root     address bits 63:32, address bits 31:0
04h    MEM_WRITE     to root     address bits 63:32, address bits 31:0, LENGTH
                                 data words
05h    TRIGGER       both ways   ID in bits 31:16 and message code in bits 7:0,
                                 trigger number, message data word
81h    REG_DATA      to host     register byte address, data
83h    MEM_DATA      to host     completion word, LENGTH data words
84h    ERROR         to host     status word
=====  ============  ==========  ===============================================

A trigger message carries a trigger number in its header and one DW of
payload (section 1.3), so a TRIGGER record holds three words after its
header: the ID and message code, the trigger number (header DW3) and the
message data word (the payload DW), with LENGTH 1. The ID is the target ID in
a record to the root and the requester ID of the slot in a record to the
host. The message code is 7Fh, and a TRIGGER record with another code is
answered with an ERROR record of cause 01h. REG_DATA and ERROR records carry
LENGTH 1. The register byte address of REG_READ, REG_WRITE and REG_DATA uses
bits 15:2, and its other bits are ignored. A data word of MEM_WRITE and
MEM_DATA is the crossbar DW (section 2.1) sent most significant byte first,
so the byte at the lowest address is the last of its four on the wire.

REG_WRITE and MEM_WRITE have no answer, because the frame's acknowledge
covers them. MEM_READ is answered with one MEM_DATA record for each
completion that returns, in the order of the completions. The completion
word holds the completion status in bits 31:29, the Byte Count in bits 27:16
and the Lower Address in bits 6:0. TRIGGER records travel only in trigger
frames, and every other record only in bulk frames. A record in the wrong
kind of frame cannot be parsed (cause 08h). A TRIGGER record to the
root becomes a MsgD trigger message on VC1 with requester ID 0000h, and a
trigger message that a slot sends to bus 0 reaches the host as a TRIGGER
record. A memory request that a slot sends to bus 0 hits no window and is
answered with Unsupported Request by the crossbar (section 2.4). A request
that reaches the bridge's output port all the same is dropped and counted.

The ERROR record answers a request that failed. Its status word holds the
TYPE of the failed request in bits 7:0 and the cause in bits 15:8: 01h
Unsupported Request, 04h Completer Abort, 07h completion timeout, 08h a
record that cannot be parsed (the rest of its frame is discarded). A
completion with a status other than Successful Completion is sent as an
ERROR record rather than MEM_DATA, with cause 01h for Unsupported Request and
04h for any other status, and it ends its read.

A MEM_READ becomes one MRd TLP with requester ID 0000h and a tag of the
bridge's own, and never crosses a 4 KB boundary. The bridge matches the
completions by that tag and returns the record's TAG in every answer. The
MRd tag is the count of MRds sent since a reset of the core domain or of the
bridge, modulo 256, except that a tag still held by an outstanding or
timed-out read is passed over and the count goes on from the tag taken. A
MEM_READ that would cross a 4 KB boundary, or whose TAG belongs to a read
still outstanding, is not sent and is answered with an ERROR record of cause
01h. The host keeps a tag in use until its read has been answered in full or
with an ERROR record. At most four reads are outstanding, and a fifth waits
in its frame until one of them ends.

Every MEM_READ has a completion timeout of 1 ms, after which one ERROR record
of cause 07h answers the bytes still outstanding. The read then no longer
counts as outstanding, and the host may use its TAG again. The bridge keeps
the timed-out read's MRd tag until the read's last completion arrives (one
whose Byte Count its payload covers, or one with an error status) or until
6 ms after the MRd, and discards and counts in COMPLETIONS_DROPPED every
completion of that tag meanwhile, so a late completion never answers a
later read. A MEM_READ also waits in its frame while four timed-out reads
are held. The bridge keeps time in ticks of 256 cycles, so the timeout comes
between 72,192 and 72,460 core_clk cycles (1.003 ms to 1.007 ms) after the
MRd left, and a timed-out read is released between 432,640 and 432,910
cycles (6.009 ms to 6.013 ms) after it, at least 5 ms after its timeout. A
completion of more than 64 DWs, which the maximum payload of 256 bytes rules
out on the slot links, is dropped and counted.

10 MAC Port
-----------

The MAC hands the bridge whole frames on core_clk, through two receive
FIFOs (trigger and bulk) and one transmit FIFO. The MAC writes a received
frame into its FIFO and commits it only when its FCS is good and it is
addressed to the root, so the bridge never sees a partial or bad frame. A
frame of EtherType 88B5h whose KIND byte is 01h goes to the trigger FIFO,
and every other frame that is taken goes to the bulk FIFO. The two receive
ports put ``trigger_`` and ``bulk_`` before the rx signals below.
The signals of each port are given in the next table, with the direction
seen from the MAC.

==================  =====  ====  ==============================================
Signal              Width  Dir   Meaning
==================  =====  ====  ==============================================
rx_valid            1      out   a frame word is presented
rx_ready            1      in    the bridge takes the word
rx_data             32     out   frame bytes in wire order from bit 0
rx_last             1      out   last word of the frame
rx_bytes            2      out   valid bytes in the last word, minus one
tx_valid            1      in    a frame word is presented
tx_ready            1      out   the MAC takes the word
tx_data             32     in    frame bytes in wire order from bit 0
tx_last             1      in    last word of the frame
tx_bytes            2      in    valid bytes in the last word, minus one
==================  =====  ====  ==============================================

A frame on these ports runs from the first byte of the destination address
to the last byte of the payload, without preamble or FCS. A received frame
keeps the sender's padding, which the MAC cannot tell from payload, so the
bridge takes the length of the records from BYTES. A transmitted frame is
given without padding. The
MAC pads a short frame to 60 bytes, adds the FCS, and starts sending a
frame only when its last word is in the transmit FIFO. rx_ready and
tx_ready follow the rules of section 2.3 for valid and ready.

11 Register Blocks of the Shared Units
--------------------------------------

The shared units take the register bus ranges in the next table.

=============  ===================================
Range          Block
=============  ===================================
3000h-30FFh    crossbar
3100h-31FFh    MAC and MDIO
3200h-32FFh    host bridge
3300h-33FFh    flash controller
3400h-35FFh    statistics, 40h a link
=============  ===================================

Each block sits behind its own register slice, like the global and link
blocks, so an access reaches the block one cycle after bus_req and its
acknowledge reaches the bus one cycle after the block gives it. With the
block latencies of the Root Card Specification, section 8, an access is
acknowledged 3 cycles after bus_req at the host bridge and flash controller
and 4 cycles after it at the crossbar, MAC and statistics. The bring-up image
has none of these units and answers the whole range as an unused address
(DEADBEEFh).

The statistics block counts, for link n, the events of the next table. The
payload DWs are counted as they leave the receive path for the crossbar, a
few cycles after they are written into a receive queue, and a DW that is
discarded in the queue at a link-down is not counted.

==========================  ===================================================
Register                    Event of link n
==========================  ===================================================
RX_PAYLOAD_DWS              a data cycle taken from the receive path on either
                            channel; two in one cycle are counted over two
REPLAY_ECC_CORRECTED        a replay buffer word corrected, in either sequence
                            space
LCRC_ERRORS                 a TLP with intact framing and a bad LCRC, taken while
                            flow control is active and not nullified
REPLAY_ECC_POISONED         a replay buffer word found uncorrectable
==========================  ===================================================
