# Receive Cases of the Top-Level Testbench

The receive runs of the short suite (tb/top/test_list.txt) train every link
without pattern mode, with a maximum payload of 256 bytes on links 0, 2 and 4
and 128 bytes on links 1 and 3. Each slot-card model then sends TLPs to the
root within the credits that the root advertises, with sequence numbers in
both spaces, ECRC and LCRC, and keeps a replay buffer that it replays on the
root's Nak and on its own 30 us timer. The TLPs are built by the testbench
(tb/top/tb_rootcard.sv, receive section), so these cases have no stimulus
file.

Every card keeps a record of what the root's receive path must make of each
transmission, in the order of the wire. The run ends when every TLP is
acknowledged and every credit has come back, and each link is then checked as
follows.

| Check | Expected |
|---|---|
| RX_COUNT 0 to 15 | the counts of the card's record |
| SINK_TRANSFERS | the TLPs delivered on each channel |
| SINK_SIGNATURE | the signature of Root Card Interfaces, section 2.7, over the descriptors and payload that the card's TLPs must give |
| NAKS_SENT | the Naks that the card received |
| link CODE_ERRORS | the code groups that the card corrupted |
| every Ack and Nak | a sequence number between the last one acknowledged and the last one the root accepted |
| every UpdateFC | no credit returned that the card has not used |
| at the end | every sequence number acknowledged, every finite credit returned |

A card that changes to another channel or kind waits 3 us after its last
TLP, because the sink folds both channels in the order taken and a posted
TLP may pass a waiting request in the receive queue. The sink's order is then
the order of acceptance.

The cases are listed in the next table.

| Run | Stimulus | Expected outcome |
|---|---|---|
| receive_mixed | 40 TLPs a link: full-size writes with 3-DW and 4-DW headers and a full-size completion, then runs of writes at byte offsets, reads, completions with and without data, VC0 messages, poisoned one-DW writes and VC1 triggers. | Every TLP accepted and delivered once, in order. |
| receive_wire | 12 TLPs a link, the fifth broken on the wire: a bad LCRC (link 0), an invalid code group in lane 1 (link 1), END sent as a data byte (links 2 and 4), STP sent as a data byte (link 3). Link 4 also breaks the LCRC of its tenth TLP, and link 3 the STP of its last. | A Nak in both spaces for each bad TLP, TLPs behind it dropped as out of sequence, and the card's replay. The lost STP counts one framing error a column, and the last one is replayed on the card's timer. |
| receive_sequence | 10 TLPs a link. Link 1 sends a write before the one ahead of it in sequence, link 3 a completion. Link 2 sends one TLP first nullified. Once all is acknowledged, links 0 and 2 repeat their last TLP and link 4 repeats a VC1 trigger. | The early TLP dropped as out of sequence and Nak'd, the nullified one counted and dropped without a Nak, each repeat dropped as a duplicate and acknowledged. |
| receive_vc1 | 6 TLPs a link, then a trigger, one VC1 TLP that the root must not take, a trigger, a VC0 write with a bad ECRC, a VC0 write and a one-DW VC1 write. The VC1 TLPs are a two-DW write (link 0), a three-DW message (link 1), a completion (link 2), a read (link 3) and two reads (link 4). | Larger VC1 TLPs and the completion dropped and counted, each VC1 read answered with an Unsupported Request completion of the crossbar on VC1, the ECRC error dropped and counted, every credit returned. |
| receive_fill | With every sink held, 32 full-size writes and 33 reads a link, then released; then, held again, 33 full-size completions, then released. | While held, nothing reaches the sink, the 33rd TLP waits for its credit, no credit of the held kinds returns and nothing overflows. Once released, the writes leave before the reads, every credit returns and the waiting TLP follows. |

Each check was seen to fail once with `+receive_mistake=NAME`, which makes
every card slip once: `sequence` skips a sequence number, `nak` ignores a
Nak, `credit` books one data credit too few, `ack` records an accepted TLP as
a duplicate, `record` and `count` spoil the expected signature and counts,
`code` leaves a corrupted code group uncounted, and `hold` leaves the sink of
link 2 running in receive_fill.
