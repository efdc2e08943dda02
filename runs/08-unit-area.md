# Where each unit of a link spends its sites

## Method
`scripts/unit_area.py` synthesizes each unit of flow/area_units.txt alone
with `synth_ecp5 -nowidelut` and counts sites as LUT4, plus two per CCU2C,
plus eight per TRELLIS_DPR16X4, as run 07 did. With `--hierarchy` it also
synthesizes the unit with its hierarchy kept and lists every module's share.
The kept hierarchy holds unused outputs and constants that flattening
removes, so its module sums run 5 to 10% above the flattened figure, which is
the one compared with the budget. Costs by function were found in two ways
on copies of the RTL that are not committed: by removal (one function tied
off at its source and the unit measured again) and by attribution (every
LUT, carry and LUT-RAM cell shared out among the registers, RAM ports and
outputs in its fan-out cone, then grouped by name). Rows overlap, so they do
not add up to the unit's total.

## Before the reductions
The listing below is `python3 scripts/unit_area.py --hierarchy` on the RTL of
commit a13b2d6, the RTL of run 07 (the receive row counts ll_rx, which holds
rx_path).

    unit           sites  budget  EBR
    tx             4,195   4,100   14
    ll-tx          2,264   1,900    6
    rx             2,754   2,300   12
    core           2,023   1,300    0
    gear           1,278     900    0

The largest contributors by function are given in the next table.

| unit | function | sites |
|---|---|---|
| transmit assembler | queues, splitters, epoch and order scans, head fetch | about 1,090 |
| transmit assembler | engines: waiting places, header build, fill, stream FIFO | 1,276 |
| transmit assembler | arbiter and credit check (twelve pools, stage-1 compares 195) | 458 |
| transmit assembler | payload SECDED decoder 265 and encoders 67 | 332 |
| transmit assembler | VC1 descriptor store, 16 x 143 bits of LUT RAM | 294 |
| transmit assembler | ECRC tree with its start and channel multiplexers | 277 |
| transmit assembler | counters (three of 32 bits, three of 16) | 224 |
| link layer, transmit | replay control: Ack and Nak checks, purge, window, pointer | 358 |
| link layer, transmit | column assembly and two-column lane queue | 271 |
| link layer, transmit | LCRC tree with its seed and data multiplexers | 215 |
| link layer, transmit | DLLP content (6:1 credit-limit multiplexer), CRC-16 | 197 |
| link layer, transmit | SECDED decode 184 and encode 103 of the replay buffer | 287 |
| link layer, transmit | credit-limit change detection (120 flip-flops, six 20-bit compares) | 121 |
| receive path | queue reader: read pipeline, header capture, SECDED decode | 391 |
| receive path | receive ECRC tree and ingress state | 331 |
| receive path | crossbar descriptors of both channels | 288 |
| receive path | counters: sixteen prescalers, fold adder | 284 |
| receive path | framer parser and 3-to-4 byte gearbox | 257 |
| receive path | synchronous clears in front of flip-flops with an asynchronous reset | about 100 |
| lane core side | counter bank (LUT RAM, pending counts, adder, clamp) | 267 |
| lane core side | PRBS checkers and their counts | 229 |
| lane core side | eye map store and its read | 120 |
| lane core side | wrap-count and probe-move read paths | 132 |
| lane core side | 8b/10b decoders, three lanes | 324 |
| lane gear side | pair controller and eye finder | about 740 |
| lane gear side | four symbol FIFOs (136 of LUT RAM) | about 210 |
| lane gear side | three receive gearboxes | about 165 |

Three causes recur across the units. Carry chains built for constant
compares and counters take about a quarter of the transmit assembler. A
flip-flop of the ECP5 has one reset input, so a synchronous clear beside an
asynchronous reset costs a LUT a bit. And bring-up functions (pattern
checkers, eye maps, the counter bank) take a third of the lane core side.

## After the reductions
Each unit was reduced by what the table shows, with its ports and the
behaviour at them kept, and its unit tests, mutant list and out-of-context
run repeated. The product image now drops the bring-up functions (one
top-level parameter, BRINGUP). The figures below are `python3
scripts/unit_area.py` on the RTL of the commit that this record lands in.

| unit | budget | before | after | EBR | main changes |
|---|---|---|---|---|---|
| transmit assembler | 4,100 | 4,195 | 4,079 | 14 | VC1 descriptors moved into the block-RAM store beside VC0, under SECDED (the ECC alone is about 450 sites); header words built at fill time; both VC0 payload rings in one buffer; credit gates as bit tests |
| link layer, transmit | 1,900 | 2,264 | 1,887 | 6 | refresh per type from limit-move pulses of the receive side in place of 120 stored limits; timers as shift registers of microsecond ticks; the DLLP content reads the receive side's limit multiplexer |
| receive path | 2,300 | 2,754 | 2,551 | 12 | synchronous core reset merged with the link reset; queue RAM words in crossbar byte order; prescalers as shift registers |
| lane core side | 1,300 | 2,023 | 1,294 | 0 | bring-up functions out of the product image; 8b/10b decoder folded onto one form of each group; training timers as LFSRs |
| lane gear side | 900 | 1,278 | 1,189 | 0 | eye map ring, wrap and probe counters and their snapshot out of the product image; one edge of the earlier eye kept a pair and an eye's width and centre worked out once at its close |

A later fix of the deskew boundary search (a lane exactly 3 symbols ahead
was not carried) took the core side from 1,294 to 1,348 sites, over its
line. The gear side measured 1,183 after its first attempt, 1,196 once the joint
reset of cdc_handshake gained its power-on term (two instances in
lane_gear), and 1,189 after the second attempt. One link now takes 11,054
sites against 10,500.

The shared units were built in this work and measured the same way: the
crossbar 6,522 sites and 1 EBR (line 3,000), the MAC 2,072 and 6 EBR (2,200),
the host bridge with the register arbiter 2,296 and 2 EBR (2,300), and the
flash controller with the link statistics 1,162 (1,200). The crossbar's 19
input slots share one descriptor bus about 150 bits wide, which alone maps
to about 2,400 sites.

## What is left
The gear side stays 289 sites over its line after three reductions. What
remains is the product function of the pair controller and eye finder: the
sequencer and finder are already shared by the four pairs, and the judges,
aligners and tap counters must stay per pair, because tracking probes every
pair inside one AOS and a wrap realigns every wrapping lane within 20
cycles (Root Card Specification, section 3.1). The receive path stays 251
sites over; its two CRC trees, SECDED encoder and decoder, queue tables and
descriptors of both channels are all named functions, and one RAM for
headers and payload (which changes the class sizes of section 6.1) is the
reduction in view. The transmit assembler meets its line by 21 sites, and
abc9's mapping moves the flattened count by 30 to 70 sites on edits that
keep the function, so later changes can push it over.

Not done: no unit was measured in the placed image, where nextpnr's count
differs from these sites by up to 3% (run 07).
