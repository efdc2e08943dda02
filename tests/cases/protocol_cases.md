# Protocol Cases for the RTL Testbench

Each case below repeats a counterexample of the protocol models (Protocol
Models, section 5) on the RTL. The stimulus is given at the ports of the root
and of the slot-card models, and every case also checks that no credit count
goes negative and that every requester gets exactly its bytes. A case that
names a stimulus file in this folder can be played by the reference model
and by the top-level script generator as it stands.

| Name | Stimulus | Expected outcome |
|---|---|---|
| proto_split_last_piece | Link B trained with a 128-byte maximum payload. Slot A writes 256 bytes to B, then reads the last 64 bytes. Card B holds its posted data credit after the first piece. The host answers a read of card B in the same window. | Neither the read nor the completion to B is granted before the second piece. The read returns the new data. |
| proto_split_4k | As proto_split_last_piece, with a 256-byte write that crosses a 4 KB boundary at a 256-byte maximum payload. | Same outcome. |
| proto_posted_passes | Card B withholds its NP header credit. Slot A reads B, then writes B twice. | Both writes are granted while the read waits. The read is granted when the credit returns and returns the data of a write no older than the one before it. |
| proto_vc1_release | Card B withholds its VC1 credits. Slot A and the host send triggers to B until they stop. | Slot A's VC1 credit and the host's VC1 place are not released while their trigger waits in B's egress queue. That queue never holds more than one TLP per source. |
| proto_trigger_granted_vc0 | B's egress link carries 256-byte writes. A trigger for B arrives while one write is on the wire and the next is in the VC0 waiting place. | The trigger starts on the wire before the waiting VC0 write, within the bound of the Root Card Specification, section 9.3. |
| proto_trigger_replay | As proto_trigger_granted_vc0, and card B naks the write on the wire so that two VC0 TLPs are replayed. | The trigger starts at the first packet boundary, between the replayed TLPs, and the replay completes in order. |
| proto_bad_lcrc_spaces | Corrupt the LCRC of one VC0 TLP on B's egress link while a VC1 TLP is unacknowledged. | The card model naks both spaces. The root replays both, and the card model sees every TLP of each space once and in order. |
| proto_card_flush | Slot A reads 128 bytes from card B. Card B returns the first completion, the root holds it behind a busy crossbar output, and B's returned clock stops. B retrains and slot A reads again with the same tag. | Slot A gets a Completer Abort for the 64 bytes outstanding, then only the completions of its new read. The held completion is discarded with B's receive queues, and a completion that the card model sends from before the retrain matches no entry and is dropped and counted. |
| proto_requester_retrain | Slot A reads card B with tag 5. Link A loses its clock and retrains before B answers, then slot A reads card C with tag 5. | B's completion is discarded against a dead entry. The read to C waits at its input until that entry retires and is then answered by C alone. |
| proto_vc1_initfc | Card B withholds VC1 credits. Slot A sends a trigger to B, then link A loses its clock and retrains. | Link A does not finish its flow-control initialization while A's trigger waits in B's egress queue. Slot A never has two VC1 TLPs inside the root. |
| proto_grant_stall | A 256-byte write split in two, with card B advertising exactly the data credits of its first piece, and the credit return timed to every cycle from the grant to four cycles after it. | No grant in the two cycles after any grant. The second piece is granted only after the return, and no credit count goes negative. |
| proto_return_with_grant | Card B returns posted credits by UpdateFC in the same core_clk cycle as a grant of a posted piece, in every order of arrival. | The limit and the consumed count both take effect. The pool is exact after the burst. |
| proto_epoch_age | Card B withholds CPLH while more posted writes than the epoch counter can count pass a completion that has reached its epoch. Then the credit returns. | The completion is granted as soon as its credit is seen, without waiting for another posted write. |
| proto_oldest_first | Card B takes posted writes at full rate. A read that has reached its epoch gets its NP credit. | The read is granted before any posted write committed after it. |
| proto_lossy_link_down | Slot A reads 128 bytes from card B. Card B executes the read and the card model drops its Ack, so the root replays the read, and B's returned clock stops while the replay is on the wire. B retrains and slot A reads again with the same tag. | Slot A gets one Completer Abort for the 128 bytes and then only the completions of its new read. The replayed read is executed once, and nothing the card owed before the link-down reaches slot A. |
| proto_lossy_trigger_down | Slot A sends a trigger to B and card B naks it, then B's returned clock stops before the replay is acknowledged. | The trigger is discarded with B's queues or delivered once, never twice. Slot A's VC1 credit is released exactly once, and link A sends its next trigger. |
| proto_read_trigger_replay | Slot A reads card B and sends a trigger to B. The card model corrupts the LCRC of the read, so both spaces are naked and the read is replayed while the trigger waits. | The trigger starts at the first packet boundary, ahead of the replayed read. Card B executes the read once and slot A gets the data of the last write before the read. |
| proto_two_slot_egress | Stimulus proto_two_slot_egress.stim: card 2 holds its only NPH credit for a read of the host, a second read waits at the head of link 2's non-posted queue, and a completion for card 2 is committed after it. For the full deadlock, cards A and B advertise one NPH credit each and infinite completion credit, each slot issues 40 reads of 64 bytes to the other's window, and each card answers a read only after its previous completion has left it. | The completion is granted before the waiting read, which is granted when the credit returns. Every read of both slots completes with its own data. |
| proto_two_slot_input | The crossbar unit testbench holds the non-posted ready bit of output A low. Input B presents a read to A, then a completion for slot A and a posted write to A. | The completion and the write are committed at output A while the read waits at input B, and the read is committed when output A raises its ready bit. |
| proto_oldest_head | Stimulus proto_oldest_head.stim: a write to card 2 waits for its posted credit while a read from the host and then a completion for card 2 are committed behind it, and after the credit returns the same with the completion committed first. | When the credit returns both heads reach their epoch in one cycle, and in each pair the entry committed first is granted first. |
| proto_input_posted_first | Output B holds its posted ready bit low while input A presents a 256-byte write to B and then a read of the same address to B. | The read is committed at output B only after the write, and it returns the new data. |
