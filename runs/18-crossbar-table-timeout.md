# Crossbar table: completion timeout and a share per link

## Cause
A forwarded read kept its entry in the crossbar's non-posted tables until
its completion ended or its link went down. A completion that the receive
path drops (bad ECRC, malformed), or that a faulty card never sends, left
its entry for good. The five tables share 16 entries and a read is handed
to a link only while more than six are free, so ten such reads stopped
every read between every pair of cards. The header of a dropped completion
cannot be trusted, so the receive path cannot name the entry to free.

## Fix
Every entry has a two-bit age, raised by a sweep every 71,800 core_clk
cycles. An entry still live at its third sweep (1.994 to 2.992 ms after it
was made) is answered with Completer Abort for its bytes outstanding,
through the link-down answer path, and marked dead; a dead entry retires
two sweeps later. One link's table holds at most five entries, live or
dead, which Root Card Specification section 6.5 derives from the 8.647 us
round trip of a 256-byte read (five carry 148 MB/s against the 124.8 MB/s
needed). The ABORTED counter counts the timeout answers too.

## Runs
The crossbar unit test lost_completions makes 12 reads of a card whose
completions are all lost, interleaved with 12 reads between two healthy
cards, with the sweep shortened to 20,000 cycles by parameter.

    before: ERROR cycle 22191: lost_completions: 10 of 12 reads of card 1 handed to card 3 and answered
    after:  3417 checks, 0 errors, PASS crossbar unit (seed 1); 3495 checks (seed 2)

| figure | before | after |
|---|---|---|
| crossbar unit test, seeds 1 and 2 | fails at lost_completions | passes |
| crossbar mutant list | 26 rows, walk_age_drifts escapes | 30 rows, all caught |
| reference model tests, model mutants | | 166 tests, 111 mutants caught |
| peer_rates_short | 128.34 / 127.32 to 127.38 MB/s | identical |
| peer_pull_short | passes, ABORTED 2, DEAD 6 | identical |
| crossbar out of context, seeds 1, 2, 3 (MHz, target 96) | 79.90, 81.75, 81.91 | 87.31, 77.72, 79.21 |
| crossbar sites (scripts/unit_area.py) | 5,575 | 6,083 |

## Not run
The defect's sequence at the top level (a card answering with a bad ECRC
ten times) needs about 7 ms of simulated time with the product's sweep,
about 25 minutes of wall time, and has no run. No unit test has a
completion that meets an entry between its timeout and its answer. The
share derivation takes the card's own turnaround as zero beyond its receive
path and transmit queue.
