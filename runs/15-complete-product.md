# Complete product at full size

## Run
The complete product was synthesized (`make synth-product`, 1,711 s at a
machine load of 10 to 20) from the RTL of commit 4e91929: five links with
their transaction layers, the crossbar before its second reduction, the
MAC, the host bridge with the register arbiter, the flash controller, the
link statistics and 40 crossbar port stages. Synthesis gives 57,418 LUT4,
5,198 CCU2C, 464 TRELLIS_DPR16X4 and 164 DP16KD. Packing
(`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --pack-only`) gives the
utilization below.

| resource | run 15 | run 12 (without the shared units) | area budget | device |
|---|---|---|---|---|
| logic cells (TRELLIS_COMB) | 74,831 (89%) | 64,207 (76%) | 62,700 (75%) | 83,640 |
| flip-flops | 61,136 (73%) | 43,466 | | 83,640 |
| LUT RAM write ports | 464 | 385 | | 10,455 |
| EBR | 164 (78%) | 175 | 177 | 208 |

The EBR fell by 11 with the receive RAM change of run 13, less the shared
units' 9. The flip-flops rose by 17,670, of which 8,515 are the port stages
and 7,409 the crossbar (run 11).

The regions of flow/regions.txt cannot take this netlist. They hold the
cells of no region to the middle and MAC regions, which the shared units now
fill, so the pre-place script stops with "more cells than bels" (run 12).
The image was therefore placed without regions, on seed 1 with the heap
placer and on seeds 1 and 23 with the static placer, router2 and
`--threads 2`, side by side with CI and other jobs at a load of 6 to 12.

## Result: not placed
No run finished placement. All three were stopped at 16:20, with the
following state.

| placer, seed | started | last step reached | in it for |
|---|---|---|---|
| heap, 1 | 14:00 | main analytical placer, no first iteration reported (from 14:04) | 136 minutes |
| static, 1 | 14:30 | strict legalisation of 95,704 cells (from 14:48) | 92 minutes |
| static, 23 | 14:46 | strict legalisation of 95,704 cells (from 15:01) | 79 minutes |

The static placer's global placement ended at 9.9% overlap of the logic
cells and 2.3% of the flip-flops, with a wirelength estimate of 533,968 on
seed 1 and 480,109 on seed 23:

    Info:    system potential: 1843.725098 hpwl: 533968.437500
    Info: overlap: COMB=9.9%, FF=2.3%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 95704 cells...

## Cause and what follows
At 89% of the logic cells the legalisers have too little room. Both placers
stalled in their first strict legalisation, where the heap placer's whole
placement of the 76% image took 818 s (run 12a'). The image must shrink before its timing can be
judged. The reduction in view is a narrower crossbar port, which shrinks the
crossbar, its 40 stages and every link's port logic together (README, known
issue 1). The crossbar's second reduction (run 14, 947 sites fewer and 3,595
flip-flops more by unit measure), the registered write port of the
transmit descriptor store and the lane unit's fix of the due-set window came
after this netlist and were not placed.

## Not run
Routing, the timing check, the path report, the placement check and the
placement picture, since no placement finished. No other seed was run.
