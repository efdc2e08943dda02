# Crossbar area and out-of-context timing

## Starting point
The crossbar measured 6,522 sites and 1 EBR against its line of 3,000
(`python3 scripts/unit_area.py --unit xbar`, flattened `synth_ecp5
-nowidelut`, sites are LUT4 plus two per CCU2C plus eight per DPR16X4), and
reached 82.39 MHz out of context on seed 1 against 96 MHz (`make
unit-xbar-ooc`), and 83.63 MHz on an earlier run. The hierarchy kept
(`--hierarchy`) gave the shares below. They sum to 7,320 because the kept
hierarchy holds logic that flattening removes.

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
440, the stamp select and age compare 130 and the dead marking 129. The
worst out-of-context path ran from the table's match through its LUT RAM
into the count-down of a completion at stage 2.

## Changes
1. Every bus source copies its descriptor into a register of its own in the
   issue cycle, and every copy not issued is cleared. The copy uses the
   flip-flop's data and synchronous reset pins, so it needs no LUT, and the
   bus becomes a plain OR of the copies, about a third of a LUT per source
   bit. The OR has a cycle of its own before stage 1, so every pass of the
   bus is one cycle longer. Loading the copies from the grant instead gave
   58.01 MHz (the grant drove some 2,700 reset pins), and letting stage 1
   begin with the OR gave 72 to 79 MHz.
2. A VC1 message is routed at its input by the bus of its target ID and
   crosses in one pass. A message without a route or to a link that is down
   takes the route pass, as every other transfer does.
3. Each VC0 input holds its data DW in one copy per output, and every copy
   but that of the connected output stays cleared. An output ORs the six
   copies in place of a six-way select.
4. The table counts a completion down in its write cycle, keeps each
   requester's link one-hot for the dead marking, retires the dead entries
   that the walk meets a cycle later, and sums its free entries as a
   balanced tree over the registered valid bits. The walk judges an entry a
   cycle after reading it.
5. The answer register takes both kinds of answer whenever it is free, and a
   flag set with the load picks one. The schedule picks a VC0 output's offer
   one-hot. The slots follow the port while they are idle, so their enables
   come from a state register.

Three rules of Root Card Interfaces change. With the longer bus a read is
handed to a link only while more than six entries are free (five before),
because one more read can be on its way to the table, and a link's input is
flushed for five cycles (four before). With the judging cycle of the walk
the link-down answers are at least 18 cycles apart (17 before). Section 2.8
gives the new VC1 figures.

The walk took each entry's age against the stamp count of the cycle in which
it was read, while reads to other links went on being entered. An entry read
later in a scan then looked older by the number of reads entered since, and
its abort could go out before that of an older read of the same requester.
Ages are now taken against the count at the start of each scan. Test
walk_under_load catches the old form (row walk_age_drifts).

## Result
The figures of commit 61a36e2 are given in the next table.

| figure | before | after |
|---|---|---|
| sites (line 3,000) | 6,522 | 5,575 |
| LUT4 | 6,168 | 5,175 |
| CCU2C | 133 | 156 |
| DPR16X4 | 11 | 11 |
| flip-flops | 7,482 | 11,077 |
| EBR | 1 | 1 |
| out of context, seed 1 (96 MHz) | 82.39 | 80.39 |
| out of context, seed 2 | 83.63 (earlier run) | 81.62 |
| out of context, seed 3 | not run | 81.75 |
| lone VC1 message, descriptor in to last cycle out | 14 cycles (194 ns) | 9 cycles (125 ns) |
| VC1 message beside another VC1 transfer | 14 cycles | 11 cycles (153 ns) |
| lone VC1 write | 14 cycles (194 ns) | 16 cycles (222 ns) |
| reads handed over with the cards silent | 11 | 10 |

The hierarchy kept gives the shares below (sum 6,192).

| module | sites | flip-flops |
|---|---|---|
| xbar | 1,443 | 3,471 |
| xbar_table | 1,393 | 915 |
| xbar_input, 12 | 1,046 | 4,482 |
| xbar_schedule | 765 | 273 |
| xbar_output, 12 | 696 | 2,292 |
| xbar_regs | 472 | 778 |
| xbar_route | 377 | 0 |

Neither target is met. The worst paths of the three seeds now run through
the schedule, from the last grant's output through the taken outputs and a
round-robin pick into the next pick or an output's enables, 12.2 to 12.4 ns
of which 9.5 to 9.9 ns are routing:

    Info:   clk-to-q  0.46  0.46 Source u_schedule.issue_target_TRELLIS_FF_Q_3.Q
    Info: 2.54 ns logic, 9.90 ns routing

Between seeds, and between netlists that differ by one or two logic levels,
the figure moved by up to 10 MHz on the runs of this work (76.84 to 86.79
after the bus had its own cycle), so such a change does not show reliably
on one seed.
The copies spread the unit over about twice as many slices as its LUTs
need, which lengthens every net. The table's paths of the first run (match,
LUT RAM and count-down) and those found on the way (the free count, the
walk's age compare and dead retire, the answer enables, the capture enables
of the slots) were each taken out of the worst place.

The line of 3,000 sites is below what this structure can reach. The
descriptor bus and the VC0 data ORs are now about 1,200 LUT4 together,
close to what an OR of registered sources costs for 19 sources of about
2,470 bits and six outputs of six 32-bit copies. The rest is control, mainly
the table with its 24-bit key compare of 16 entries, the schedule, the 12
inputs and the window compare, about 4,700 sites in the kept hierarchy.
Reaching 3,000 would need that control in about 1,800 sites, a new schedule
and table design that was not attempted. Holding descriptors in LUT RAM or
block RAM does not pay here: a slot holds one descriptor, LUT RAM costs two
sites a bit at any depth up to 16, and the twelve inputs that can each take
a 146-bit descriptor in the same cycle would reach one or two write ports
through a select as wide as the bus it replaces.

The copies trade LUTs for flip-flops: 3,595 more flip-flops for 993 fewer
LUT4. The flip-flops and LUTs of a slice are separate cells, and the
product image used 43,616 of 83,640 flip-flops in run 10, but a unit with
twice as many flip-flops as LUTs fills its slices by flip-flops.

## Checks
`make unit-xbar` passes on seeds 1 and 2 with the new tests two_links_down,
full_table, stamp_wrap, walk_under_load, saturation and vc1_write_alone.
Random traffic now numbers each port's reads, because two reads of one
requester with the same tag could be outstanding at once, which the
specification rules out, and the scoreboard then took the completion of the
older one as unexpected.

The 26 rows of tb/unit/xbar/mutants.py were run on the RTL of commit
61a36e2: 24 are caught. Row no_dead_entries first failed because its text
had moved with the dead marking, and it is caught with its text moved. Row
walk_age_drifts escapes: it was caught on the RTL of commit 3d98086 with
the testbench of commit 64643e0, before the bus had its own cycle, and
escapes on the final RTL, also after walk_under_load was
given 400 reads from five requesters. With a read handed over only while
more than six entries are free, the reads entered during the walk are too
few to fall between the judging of two of the link's entries on both seeds.
Rows walk_age_drifts and no_dead_entries were run with the final testbench,
the other 24 with that of commit 61a36e2, which differs in walk_under_load
alone.

Seven rows were added (second_down_lost, table_margin_short, stamp_no_wrap,
walk_age_drifts, message_to_down_link, message_to_own_port and
counter_wraps), and each but walk_age_drifts is caught, which shows the new
tests failing on a broken copy. Four rows had their text moved with the
logic they name and keep their fault: aborts_newest_first and stamp_no_wrap
follow the age compare into the judged entry, aborts_full_count follows the
completion count into the table's write cycle, and no_dead_entries follows
the dead marking.

## Not done
The descriptor package shared with the transmit and receive paths was not
written, so the crossbar's package still repeats their field layout. The
crossbar's place-and-route figures inside the product image are not known,
because it is not yet in the top level.
