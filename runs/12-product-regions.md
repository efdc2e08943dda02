# Product image placed with link regions

## Netlist
The product image was synthesized once (`make synth-product`, 1,222 s at a
machine load of 11 to 15) from the RTL of commit 5e32f08: five links with
their transaction layers and traffic ports, the clock ring with one link
PLL and the bridge, and no crossbar, MAC, host bridge or flash controller.
Packing gives the following utilization.

| resource | run 12 | run 10 | device |
|---|---|---|---|
| logic cells (TRELLIS_COMB) | 64,207 (76%) | 64,186 | 83,640 |
| flip-flops | 43,466 | 43,616 | 83,640 |
| LUT RAM write ports | 385 | 385 | 10,455 |
| EBR | 175 (84%) | 175 | 208 |

Every place-and-route run below is nextpnr-ecp5 0.11.1 with `--85k --package
CABGA554 --speed 7 --router router2 --threads 2`, the placer named, and the
pre-place script that scripts/gen_regions.py writes from the table of that
step. Up to five runs shared the machine with other jobs, at a load of 15 to
22 on 15 cores.

## Run 12a: no regions, static placer, seed 1
The reference for this netlist, placed as in run 10. The static placer and
its annealing took 1,699 s of annealing after global placement. The placer's
estimate before routing:

    Max frequency for clock '$glbnet$gear_clk[0]': 123.09 MHz (PASS at 120.02 MHz)
    Max frequency for clock '$glbnet$gear_clk[2]': 111.73 MHz (FAIL at 120.02 MHz)
    Max frequency for clock    '$glbnet$core_clk':  53.61 MHz (FAIL at 72.00 MHz)

router2 came down to 1,050 overused wires at iteration 31 and rose to 1,650
by iteration 45, as on three of the four seeds of run 10, and the run was
stopped.

## Run 12a': no regions, heap placer, seed 1
The same netlist with the heap placer and no pre-place script, for
comparison with the regions under one placer. Heap placement took 818 s,
annealing 1,639 s and router2 1,086 s, and the route converged.
scripts/check_timing.py gives core_clk 52.89 MHz, gear_clk 135.78 MHz
(banks 2 and 3) and 145.29 MHz (banks 6 and 7), a hold margin of at least
0.108 ns, and every crossing within its period but the reset assertion from
ref_clk into the right gear clock (9.06 ns against 8.33), as in run 10.
Without regions the heap placer already lays the links out in bands (link 0
across the top to x 90, link 2 along the bottom left, links 3 and 4 on the
right). The worst core_clk path is the one of run 10, with the same cause:

    clk-to-q  0.46  0.46 Source g_link[4].g_tl.u_tl_link.flow_up_TRELLIS_FF_Q.Q
    routing   2.76  3.22 Net g_link[4].g_tl.u_tl_link.flow_up (99,90) -> (90,67)
    ...
    routing   7.84 14.62 Net ...u_assembler.u_ingest_vc0.dropping_..._Z[1] (82,78) -> (80,77)
    ...
    setup     0.20 18.91 Source ...u_assembler.u_store.memory.0.3.DIA16
    2.11 ns logic, 16.79 ns routing

The 7.84 ns net spans two tiles. It is the channel select of the descriptor
store's write port, which drives the 112-bit descriptor multiplexer ahead of
the SECDED encoder, so its delay is fanout rather than distance.

## Run 12b: bands of the whole transaction layer, strips cut out of them
The link regions of run 09 less the gear strips, so that a strip is no longer
shared with its link, and each band bound to `g_link[N].g_tl.` (transmit
assembler, link layer, traffic port and the transaction-layer registers).
The heap placer stopped in its first legalisation on seeds 1 and 11:

    ERROR: Unable to find legal placement for cell
    'g_link[0].g_tl.u_tl_link.read_value_LUT4_Z_21' of type 'TRELLIS_COMB'
    after 10001 attempts

nextpnr-ecp5 0.11.1 allows 10,000 attempts a cell by default. The heap
placer clamps each cell to the bounding box of all bels of its region, and
its legaliser searches only inside that box. Link 0's region held the EBR of
row 22 out to x 82, so its box took in the middle column and link 1's rows,
and the register read logic, drawn toward the register bus in the middle, was
left where link 0 has no logic cell. Fix: each region is applied as one
nextpnr region of its logic cells and one of its EBR.

## Run 12c: EBR split from logic, transmit assembler and link layer only
The bands bind only the transmit assembler and the link layer (32 EBR). The
heap placer stopped in its first legalisation on a gear strip flip-flop on
seeds 1 and 11, as in run 09:

    ERROR: Unable to find legal placement for cell
    'g_link[0].u_lane_gear.u_pair_ctrl.u_eye_finder.slot_TRELLIS_FF_Q_16'
    of type 'TRELLIS_FF' after 10001 attempts

The strip was no longer part of any band, but the lane core, now placed
freely, is wired to the gear side through the lane FIFOs and was pulled into
the strip. Its LUT and flip-flop pairs are clusters, which the legaliser never
rips up for another cell. Fix: every cell of no region is held out of the
strips, all cells of a carry chain take one region, and the strips were
widened to 1,904 to 2,128 logic cells.

The static placer with the table of run 12b ran 583 iterations of global
placement in 18 minutes without regard to the regions and was stopped as it
began the strict legalisation of 72,182 cells. Its legaliser searches
outward from each cell's unconstrained position, widening the search by one
tile every ten tries, without a clamp to the region, so every bound cell far
from its region costs thousands of tries. It was not run again.

## Run 12d: free cells kept out of the strips
The heap placer finished on seeds 1, 11, 23 and 37 (1,588 s on seed 1, of
which 921 s in legalisation). It handed the annealer a wirelength of 590,409
to 616,325, against 630,105 for the heap placer without regions on seed 1
(818 s). The annealer then made no progress for 13 to 24 minutes on every
seed. A
debugger on all four processes showed one loop, the annealer's search for a
random bel for a DP16KD cell, with the same arguments each time: a window of
x 86 to 92, y 19 to 25 around an EBR at x 89, row 22, the MAC's EBR. The
only region whose box covers that place and two EBR rows is link 3's. The
annealer swaps a cell with the one on its target bel without checking the
displaced cell's region: a traffic-port EBR, free to take any EBR outside
the strips, took a link 3 EBR's bel and pushed it onto the MAC's row, where
no link 3 EBR lies within the window, so the search never ends. The runs were
stopped. Fix: no two regions share a bel, the lane core joins its link's
band, and the cells of no region are held to the regions that hold no cell.
With the lane core free, those cells would have needed 12,706 logic cells
in the 11,344 of the free regions, so that variant was stopped at its first
report.

## Run 12e: disjoint regions
The heap placer stopped in its first legalisation on all four seeds on one
carry chain of link 2's traffic port (18 CCU2C, 36 cells), which belongs to
no region:

    ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_32$CCU2_COMB0'
    of type 'TRELLIS_COMB' after 10001 attempts

Eight tiles at x 16 to 17, y 62 to 65 lay in no region. They made the free
cells' region reach from x 16 to x 89, so the chain was not clamped toward
the middle column. The tiles now belong to link 2, and the generator fails
on a tile of no region.

## Run 12f: disjoint regions, legaliser limit lifted
The committed table (bands of the transmit assembler, link layer and lane
core). With the lane core, the bands are filled to 80% to 87% of their logic
cells by their packed cells, and the heap placer stopped on seeds 1, 11, 23
and 37 in its first legalisation, each time on a flip-flop of link 0's
transmit assembler (85% fill), after the default 10,000 tries:

    ERROR: Unable to find legal placement for cell
    'g_link[0].g_tl.u_tl_link.u_assembler.u_ingest_vc0.low_dw_TRELLIS_FF_Q_5'
    of type 'TRELLIS_FF' after 10001 attempts

The command of seed 1, which `make pnr` now gives (the pre-place script of
the committed table):

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer heap --router router2
      --threads 2 --lpf constraints/rootcard.lpf --json build/synth/rootcard.json
      --pre-place build/regions/pre_place.py --placer-heap-cell-placement-timeout 0
      --textcfg ... --write ... --report ... --detailed-timing-report --seed 1

With `--placer-heap-cell-placement-timeout 0`, which lifts that limit, the
heap placer finished on all four seeds, and the annealer that follows ran to
its end without the loop of run 12d. The Makefile now gives that option to
the product image. A variant that left the lane cores of links 0 and 4 free
(bands at 68% to 82%) was stopped before its first iteration to free the
cores for seeds 23 and 37.

| seed | heap placer s | of which legalisation s | annealing s | core_clk est. MHz | gear_clk right est. | gear_clk left est. |
|---|---|---|---|---|---|---|
| 1 | 2,097 | 1,529 | 1,357 | 52.33 | 159.29 | 126.41 |
| 11 | 2,283 | 1,675 | 1,193 | 51.95 | 151.35 | 134.88 |
| 23 | 2,513 | | 1,202 | 53.55 | 154.06 | 112.30 |
| 37 | 2,430 | | 1,222 | 49.05 | 148.28 | 125.28 |
| run 12a', no regions | 818 | | 1,639 | 66.05 | 141.66 | 141.66 |
| run 12a, no regions, static | | | 1,699 | 53.61 | 123.09 | 111.73 |

The estimates are the placer's own, before routing. The annealer ended at a
timing cost of 1,543 to 1,566 and a wirelength of 512,361 to 518,018 with the
regions, against 4,035 and 488,339 without them (run 12a'). The gear clocks reach 112 to 159 MHz, against 111.73 and
123.09 MHz for the unconstrained static placement of run 12a, and the left
gear clock misses 120 MHz on seed 23. The core_clk estimate falls from 66.05
MHz without regions to 49 to 54 MHz with them. Without regions, routing took
it down to 52.89 MHz on the descriptor-store write path, whose delay lies in
one net's fanout inside a link and which the placer underrates. With the
regions the critical path is not known without a route. A likely part is the
traffic ports, which are placed with the other cells of no region in the
middle column, up to 60 columns from the bands of links 0 to 2. Bound by the
committed table, the netlist of run 12a' has 89 nets between link 0's band
and the cells of no region with logic on both sides and 593 with logic on
one side (scripts/check_placement.py, crossings list), among them the
traffic port's queue heads and `egress_desc`, `ingress_desc` and the
`mps_256` setting of the transaction-layer registers.

## Routing
router2 meets far more contention with the regions. Overused wires by
iteration:

| iteration | 1 | 5 | 9 | 13 |
|---|---|---|---|---|
| seed 1, regions | 90,753 | 21,595 | 13,294 | 11,772 |
| seed 11, regions | 90,018 | 19,363 | 10,141 | 8,251 |
| run 12a', no regions | 85,659 | 12,782 | 3,842 | 1,550 |

Without regions the route converged after 160 iterations in 1,086 s. With
them the overuse fell by only 1% to 3% an iteration to iteration 14 (11,669
and 7,868 wires) and then rose again, to 13,101 and 8,340 at iteration 19,
and both runs were stopped as diverging. No image was routed with the
regions.
The bands hold 80% to 87% of their logic cells against 76% for the die, and
the wires of a band's 10,400 to 10,600 cells must stay inside it, so the
router finds fewer detours than on the unconstrained placement, where the
same cells spread into the free middle column.

## What follows
1. The bands are too full for router2. Their fill comes from the links'
   size (12,400 logic cells against a budget of 10,500), not from the shape
   of the regions, and the free middle and MAC regions, kept for the shared
   units, cannot take a link's cells. A band at 75% needs the transmit
   assembler, link layer and lane core reduced by about 1,400 logic cells a
   link, or the middle column given to the links.
2. core_clk is bound by the descriptor store's write path in the transmit
   assembler in every run, with or without regions (run 12a'). Its select
   net drives 118 inputs, 114 of them the store's write multiplexer, and
   routes in 7.84 ns over two tiles. Registering the store's write port
   (select, address and descriptor) before the SECDED encoder, with the
   queues' commit taken one cycle later to match, removes that net from the
   path from flow_up through the drop decision.
3. The transmit ECRC misses by up to 2.57 ns without regions. Its word,
   start and end selects are driven by the link layer's ready
   (`word_taken = tl_valid & tl_ready`), so the late ready reaches the whole
   CRC tree. A registered owner of the TLP in progress can drive those
   selects, with the ready left only on the enable.

## Not checked
No image was routed with the regions, so no routed clock figure, hold
margin, path-report group, placement check or placement picture of a region
run exists. The placement figures above are the placer's estimates. Seeds 23
and 37 were placed and then stopped early in routing to free the machine. scripts/path_report.py on
run 12a' printed its groups but failed, because the critical path of jtck
ends at an input that its arrival list does not hold. The top level with
the crossbar, MAC, host bridge and flash controller was not yet built, so
the shared regions hold no cell.

## Check of the pre-place script
The pre-place script now stops when a region is given more cells of a kind
than it has bels, which is certain for the cells of no region once every
region holds cells. It was seen to fail on a copy of the table whose middle
and MAC regions also took the clock ring and the reset controller:

    RuntimeError: regions: more cells than bels in (free) TRELLIS_COMB 5804/0,
    (free) TRELLIS_FF 5396/0, (free) DP16KD 15/0
