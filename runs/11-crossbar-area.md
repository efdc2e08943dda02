# Crossbar area and out-of-context timing

## Starting point
The crossbar measured 6,522 sites and 1 EBR against its line of 3,000
(`python3 scripts/unit_area.py --unit xbar`, flattened `synth_ecp5
-nowidelut`, sites are LUT4 plus two per CCU2C plus eight per DPR16X4), and
reached 82.39 MHz out of context on seed 1 against 96 MHz (`make
unit-xbar-ooc`). The hierarchy kept (`--hierarchy`) gave the shares below.
They sum to 7,320 because the kept hierarchy holds logic that flattening
removes.

| module | sites | flip-flops | content |
|---|---|---|---|
| xbar | 2,505 | 552 | descriptor bus, route stage 2, answers, outcome, releases |
| xbar_table | 1,274 | 755 | 16-entry table, key compare, link-down walk |
| xbar_output, 12 | 1,110 | 2,292 | VC0 data select of six inputs (172 each), VC1 outputs (13 each) |
| xbar_input, 12 | 834 | 2,874 | slots, ready bits, states |
| xbar_schedule | 753 | 273 | offers, grant, pointers |
| xbar_regs | 467 | 778 | windows, counters, read-back |
| xbar_route | 377 | 0 | five window compares |

Costs by function were found by removal on copies of the RTL that are not
committed. The bus was an AND-OR of 19 sources under the one-hot issue
vector, about 2,470 source bits at two thirds of a LUT each (some 1,650
LUT4). In the table the requester and tag compare of the 16 entries took
440, the stamp select and age compare 130, and the dead marking 129.

## Changes
1. Every bus source copies its descriptor into a register of its own in the
   issue cycle, and every copy not issued is cleared. The copy uses the
   flip-flop's data and synchronous reset pins, so it needs no LUT, and the
   bus becomes a plain OR of the copies, about a third of a LUT per source
   bit. The copies stand where the stage 1 register stood, so the latency is
   unchanged. A first version loaded the copies from the grant itself and
   reached 58.01 MHz, because the grant then drove some 2,700 reset pins.
2. Each VC0 input holds its data DW in one copy per output, and every copy
   but that of the connected output stays cleared. An output ORs the six
   copies in place of a six-way select.
3. The table counts a completion down in its write cycle instead of at stage
   2, and keeps the requester's link one-hot. The link-down walk judges an
   entry a cycle after reading it, so a scan takes 17 cycles and the answers
   are at least 18 cycles apart (Root Card Interfaces, section 2.5, changed
   from 17).
4. The answer register takes both kinds of answer whenever it is free, and a
   flag set with the load picks one, so the outcome logic of stage 2 no
   longer drives the enables of the whole answer.

The walk took each entry's age against the stamp count of the cycle in which
it was read, while reads to other links went on being entered. An entry read
later in a scan then looked older by the number of reads entered since, and
its abort could go out before that of an older read. Ages are now taken
against the count at the start of each scan. Test walk_under_load catches
the old form (mutant walk_age_drifts).

## Result
The figures of the final commit are given in the next table.

| figure | before | after |
|---|---|---|
| sites (line 3,000) | 6,522 | AFTER_SITES |
| LUT4 | 6,168 | AFTER_LUT |
| CCU2C | 133 | AFTER_CCU |
| DPR16X4 | 11 | 11 |
| flip-flops | 7,482 | AFTER_FF |
| EBR | 1 | 1 |
| out of context, seed 1 (96 MHz) | 82.39 | OOC_1 |
| out of context, seed 2 | 83.63 | OOC_2 |
| out of context, seed 3 | | OOC_3 |
| lone VC1 transfer, descriptor in to last cycle out | 14 cycles (194 ns) | 14 cycles (194 ns) |

HIER_TABLE

The line of 3,000 sites is missed. The copies moved the descriptor bus and
the VC0 data selects to about 1,200 LUT4 together, which is close to what an
OR of registered sources can reach: 19 sources with about 2,470 bits and six
outputs ORing six 32-bit copies. What remains is control, mainly the table
(its 24-bit key compare of 16 entries), the schedule, the 12 inputs and the
window compare, about 4,100 in the kept hierarchy. Reaching 3,000 would need
that control in about 1,800 sites, a new schedule and table design that was
not attempted. Holding descriptors in LUT RAM or block RAM did not pay here:
a slot holds one descriptor, LUT RAM costs two sites a bit at any depth up
to 16, and the twelve inputs that can each take a 146-bit descriptor in the
same cycle would share one or two write ports through a select as wide as
the bus it replaces.

The copies trade LUTs for flip-flops: FF_DELTA more flip-flops for
LUT_DELTA fewer LUT4. On this device the flip-flops and LUTs of a slice are
separate cells, and the product image used 43,616 of 83,640 flip-flops in
run 10.

## Checks
`make unit-xbar` passes on seeds 1 and 2 with the new tests two_links_down,
full_table, stamp_wrap, walk_under_load and saturation. The mutant list of
tb/unit/xbar/mutants.py was run in full on the final RTL: MUTANT_RESULT.
Five rows were added (second_down_lost, table_margin_short, stamp_no_wrap,
walk_age_drifts, counter_wraps), each caught, which shows each new test
failing on a broken copy. Three rows had their text moved with the logic it
names and keep their fault: aborts_newest_first and stamp_no_wrap follow the
age compare into the judged entry, and aborts_full_count follows the
completion count into the table's write cycle.

## Not done
The descriptor package shared with the transmit and receive paths was not
written, so the crossbar's package still repeats their field layout. The
crossbar's place-and-route figures inside the product image are not known,
because it is not yet in the top level.
