# Host bridge out of context after the MRd tag change

## Cause
Once each MRd carried the bridge's own tag, the host bridge fell below its
96 MHz out-of-context target on seeds 1 and 3. Every failing path ended on a
wide load enable or data input, after six to eight LUT levels and one long
route of a net with a large fan-out. On seed 1 the bulk reader's record type
was compared against the four record types (three levels), and the result
fanned out to the descriptor and into the load enable of the record words,
which also decoded the bus acknowledge and the length checks. On seed 3 the
read table's tag lookup chose the record writer's buffer write data through
the completion accept, into the frame buffer's data input.

    seed 1: Info: 2.12 ns logic, 9.07 ns routing
            ERROR: Max frequency for clock 'core_clk': 89.36 MHz (FAIL at 96.01 MHz)
    seed 3: Info: 2.12 ns logic, 8.45 ns routing
            ERROR: Max frequency for clock 'core_clk': 94.54 MHz (FAIL at 96.01 MHz)

With those two fixed, the next paths ran from the table scan through the
start-time multiplexer and the age subtraction, and from the read table's
place counts through the full flag into the descriptor load enable.

## Fix
- The bulk reader decodes the record type as the header is taken and keeps
  one flag for each type, so the dispatch and the descriptor read one flag.
- The record words are loaded in every cycle in which no record waits, with
  the values that a record made in the present state carries, so their load
  enable is the record valid flag alone.
- The record writer chooses the buffer write data by its state alone, and
  takes the completion word into its delay register on every completion
  start, so the lookup reaches only the write enable and the header's TAG.
- The read table's full flag is registered. Every event that can fill the
  table in the next cycle (an issue, a sequence clear, a held tag found by
  the scan, a timeout) also sets it, so it only ever clears a cycle late.
- The scan reads the start time of the next place a cycle ahead, and passes
  a read issued into that place straight through.

Design assertions in the read table check that the full flag is never low
while the table is full, that no read is issued without a free place, and
that the start time read ahead matches the table. The host mutant list has a
row for each of the last two fixes, and both stop the host unit bench at
their assertion.

None of these changes what is seen at the bridge's ports except that a
MEM_READ can leave one cycle later after the table stops being full, which
Root Card Specification section 6.3 leaves free.

## Runs
The figures are from `make ooc UNIT=bridge SEED=n` and
`scripts/unit_area.py --unit bridge --hierarchy`.

    seed 1: Info: 1.92 ns logic, 8.22 ns routing
            Info: Max frequency for clock 'core_clk': 98.71 MHz (PASS at 96.01 MHz)

The next table compares the runs before and after the fix.

| figure | before | after |
|---|---|---|
| bridge out of context, seeds 1, 2, 3 (MHz, target 96) | 89.36, 98.67, 94.54 | 98.71, 103.33, 102.73 |
| bridge sites (budget 2,300) | 2,691 | 2,669 |
| host_reads sites | 563 | 569 |
| host_rx sites | 441 | 418 |
| host_tx sites | 953 | 925 |
| host unit benches, seeds 1 and 2 | | pass |
| host spec bench, seeds 1, 2, 3 | | 23 checks pass |
| host mutant list | 20 rows | 22 rows, all caught |
| tb_host_port | | pass, 117.9 and 115.5 MB/s |

After the fix the worst path on seeds 1 and 3 runs from the bulk reader's
state through its consume signal into the parser's load enables, and on
seed 2 through the trigger reader's consume signal.

## Not run
The top-level host runs were not part of this record. The spec bench's
mutant list leaves out the two new rows, because that bench never reaches
their cases, and it already lets held_tag_not_passed and
timed_out_places_unlimited through. The bridge stays above its area budget.
