# Sets and triggers at a packet boundary

## Cause
The link layer's framer and the lane unit's sequencer chose at a packet
boundary separately. The framer dropped its VC1 pending flag as it took a
trigger's start word, two or more cycles before the STP column reached the
lane unit, so a due extended AOS could start ahead of a trigger granted
before the boundary. The framer also took the next VC0 start word while a
set was due, so a trigger granted during the set waited for the set and for
that TLP. Either way a trigger met two large items.

## Fix
The lane unit now drives lk_tx_set_due, a register set a cycle after an AOS
or extended AOS falls due and held to the set's last column, and the framer
chooses no VC0 TLP while it is asserted. lk_tx_vc1_pending became
lk_tx_pending, held from a VC1 grant or from the choice of any TLP until the
lane unit takes its STP column, and a set starts only with nothing pending
(or after six VC1 TLPs in its window). The order is given in Root Card
Interfaces, sections 3.4 and 3.5, and Root Card Specification, sections 2.1,
5 and 9.3.

## Runs
The link unit test set_order runs os_tx behind end 0 of the link-layer pair
with 256-byte writes back to back, an AOS every 10 us, an extended AOS
requested every 12 to 20 us and triggers granted at random times (2,000
writes a seed). The short peer trigger run gained 24 rounds in which the
egress card asks for an extended AOS while a write is on the wire to it and
the triggers follow at phases spread over 2.4 us.

The next table gives the results before and after the fix.

| run | before | after |
|---|---|---|
| set_order, seed 1 | FAIL, 1,028 errors, a trigger behind 213 foreign columns | PASS, at most 94 |
| set_order, seed 2 | FAIL, 998 errors, a trigger behind 213 foreign columns | PASS, at most 94 |
| peer_trigger_short, worst with an extended AOS | 5,276 ns, 2 of 192 triggers over 5 us | 2,860 ns |
| peer_trigger_short, worst plain | 2,736 ns | 2,694 ns |
| peer_trigger_short, simulated and wall time | 1,250 us, 3 min 23 s | 1,208 us, 2 min 31 s |

Lines of the failing short run before the fix:

    round 29 (extended AOS on the egress link): trigger from card 0 to card 4 took 5276 ns pin to pin
    round 29 (extended AOS on the egress link): trigger from card 3 to card 4 took 5047 ns pin to pin

The unit sizes of `scripts/unit_area.py` moved from 1,887 to 1,913 sites for
the link layer's transmit side (over its 1,900 line by 13) and from 1,368 to
1,344 for the lane core. Out of context on seed 1 the lane core reaches
99.17 MHz (98.26 before) and the link layer 100.94 MHz, both against 96 MHz.

## Not checked
The long peer trigger run was not repeated. The bring-up image, whose lane
unit also changed, was not placed and routed again. A mutant that lets a set
start in the very cycle its due flag rises (without lk_tx_set_due) was not
caught by set_order, because that cycle meets a framer choice only rarely.
