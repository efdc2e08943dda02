# Receive path to its area line

## Cause
Run 08 left the receive path with its link-layer half (ll_rx) at 2,551
sites and 12 EBR against a line of 2,300. `python3 scripts/unit_area.py
--unit rx --hierarchy` on the RTL of commit 5e32f08 shares the sites out as
below, before and after this work.

| module | before | after |
|---|---|---|
| rx_queue | 1,018 | 857 |
| ll_rx_frame | 497 | 465 |
| rx_ingress | 394 | 369 |
| rx_counters | 226 | 202 |
| rx_vc1 | 202 | 107 |
| rx_credits | 137 | 137 |
| ll_rx_dllp | 127 | 127 |
| ll_rx_seq | 48 | 48 |

Removal on copies of rx_queue that are not committed gave its largest
parts: the SECDED decoder 183, the descriptor build 140, the LUT RAM of the
beat counts and posted marks 112, the SECDED encoder 82 and the 72-bit
multiplexer between the header RAM and the payload RAM 73. The descriptor
was a multiplexer on almost every one of its 146 bits, in the queue and again
in the VC1 port, because each field is taken from a different header DW by
form and is zero where it does not apply (Root Card Interfaces, section 2.2).

The same RTL missed the out-of-context target of 96 MHz on all three seeds
(`make ooc UNIT=rx SEED=n`, a new row of flow/ooc_units.txt). The worst path
ran through the SECDED decoder from raw to xb_data on seed 1 and through the
LCRC loop of the framer on seeds 2 and 3, 10 LUT levels each, with 8 to 10 ns
of routing.

    ERROR: Max frequency for clock 'core_clk': 92.89 MHz (FAIL at 96.01 MHz)
    ERROR: Max frequency for clock 'core_clk': 85.05 MHz (FAIL at 96.01 MHz)
    ERROR: Max frequency for clock 'core_clk': 82.02 MHz (FAIL at 96.01 MHz)

## Fix
The reductions are listed in the next table with the flattened count of
`scripts/unit_area.py --unit rx` on each commit.

| commit | change | sites | EBR |
|---|---|---|---|
| 5e32f08 | before | 2,551 | 12 |
| c01c8cc | descriptor fields cleared on the reset input of their own flip-flops; 3 DW headers stored with the address where a 4 DW header has it | 2,337 | 12 |
| 92a72bc | one queue RAM for headers and payload; counter slot taken one-hot, fold operand cleared on its reset input | 2,235 | 10 |
| 9906f58 | syndrome folded in two stages across the raw register; idle entry registers follow the pick | 2,255 | 10 |
| 3cc6083 | read flags in registers beside their counts | 2,259 | 10 |
| 7a0dcd9 | ECRC update as one XOR per state bit over a constant mask | 2,238 | 10 |
| 88ca341 | round robin without an adder, current slot from the read pointer | 2,222 | 10 |
| 5d7857d | read range set in the second preparing cycle | 2,228 | 10 |
| b334a5a | LCRC update in the same masked form | 2,214 | 10 |

A field that does not apply to a transfer's form is now cleared by a reset
term shared by the whole field, so the flip-flop's own reset input does the
work of the multiplexer. Ingress writes the second word of a 3 DW header with
DW2, so every request and message finds its address in the fourth place. The
queue and the VC1 port lost 99 and 95 sites.

The queue RAM holds posted payload in words 0 to 1023, completion payload in
words 1024 to 1535 and the headers in words 1536 to 1791, in eight EBR of
2K x 9. A ring of 768 words each would have filled the RAM but needs a wrap
at a size that is not a power of two, so the completion class was halved to
4 KB (256 data credits). The credit budget of the Root Card Specification,
section 9.4, then gives 4096 bytes against the 2,920 that the credit round
trip of 18.301 us (including the 109-cycle release of the queue) and one
285-byte TLP need, a ratio of 1.4. Sections 6.1 and 9.4 and the top-level
check of the root's InitFC were changed to match.

The timing changes keep every cycle at the ports: the posted release in the
line-rate case stays at 109 cycles. The CRC loops lost their depth once
written as one XOR per state bit over the state XOR the byte-reversed word,
which alone maps to 185 LUT4 in four levels against 211 in seven for the
bit-serial crc32_word. The ingress checks the two forms against each other on
every body word in simulation.

## Result
The next table compares the unit before and after, out of context on
nextpnr-ecp5 `--placer static --router router2 --threads 2`. The figures
after are those of commit 18e40c5, which only reflows comments of b334a5a and
gives the same counts and frequencies.

| figure | before (5e32f08) | after (18e40c5) |
|---|---|---|
| sites, flattened | 2,551 | 2,214 |
| EBR | 12 | 10 |
| TRELLIS_COMB, seed 1 | 2,641 | 2,292 |
| core_clk, seed 1 | 92.89 MHz, fail | 97.22 MHz, met |
| core_clk, seed 2 | 85.05 MHz, fail | 94.00 MHz, fail |
| core_clk, seed 3 | 82.02 MHz, fail | 103.98 MHz, met |

The worst path on seed 2 runs from the framer's dllp_bytes through the
CRC-16 check of ll_rx_dllp to rx_fc_valid, 7 LUT levels in 10.64 ns:

    Info:   clk-to-q  0.46  0.46 Source u_frame.dllp_bytes_TRELLIS_FF_Q_31.Q
    Info: 1.92 ns logic, 8.72 ns routing

`make unit-rx` passed its 49 runs (twelve cases on four seeds and the
line-rate case, 0 cycles waiting for credits, longest posted release 109
cycles), `make unit-link` passed every run of the pair, real-receiver,
format and ECC builds, `python3 tb/unit/rx/mutants.py` caught 22 of 22
mutants and `make unit-link-mutants` 24 of 24. The new unit case room, which
fills the held completion ring and sends one completion beyond the credits,
fails on a copy whose completion ring is sized at 1024 words, and the
assertion on the read flags fails on a copy that lowers the last beat one
early; both copies are in the mutant list.

## What failed
The DLLP CRC-16 check in the masked form took the unit to 2,341 sites, so
the seed 2 path stays as it is. Computing the SECDED parity bits from the
even-weight positions cost 19 sites more than the plain form and was dropped.
The mutant request_passes_posted lost its anchor when the eligibility was
rewritten and was anchored again on the new line, with the same fault.

The five receive runs and the six traffic runs of the short top-level suite
passed on the product image of the branch head (`tb/top/run_sim.py` with the
product lines of tb/top/test_list.txt, after `make traffic-scripts`). Every root InitFC read VC0 Cpl 32/256, and in the fill
run the links at 256-byte payloads held 16 completions with 17 waiting for
credit, those at 128 bytes 32 with one waiting, with no overflow.

    link 0 held: SINK_TRANSFERS 00000041, 81 accepted, 0 overflows, 17 TLPs waiting for credit
    link 1 held: SINK_TRANSFERS 00000041, 97 accepted, 0 overflows, 1 TLPs waiting for credit

## Not checked
The unit was not measured in a placed product image. Of the top-level
testbench only the product runs of the short suite were made; the bring-up
and long runs were not. The comment of the fill run still says that one TLP of the
last kind waits for its credit, which now holds only at 128-byte payloads.
The behavioural receive
model of the link unit test still advertises 512 completion credits in its
pair runs; its runs with ll_rx use the RTL's 256. The flattened count moves
by 20 to 30 sites on edits that keep the function (2,235 to 2,255 at commit
9906f58), so the margin of 86 sites is not all spendable.
