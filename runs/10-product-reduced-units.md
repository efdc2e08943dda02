# Product image with the reduced units

## Run
The product image was synthesized (`make synth`, 758 s) from the RTL of
commit 50ab44a: the transmit assembler with its descriptor SECDED, the link
layer with the per-type refresh, the receive path, and the lane unit in its
product form, with the traffic ports still in place and the right-side link
PLL of run 07 (the bridge came in a later commit). nextpnr-ecp5 `--85k
--package CABGA554 --speed 7 --placer static --router router2 --threads 2`
ran without regions on seeds 1, 11, 23 and 37 side by side, at a machine
load of 8 to 25 on 15 cores. Packing gave the following utilization.

| resource | run 10 | run 07 | device |
|---|---|---|---|
| logic cells (TRELLIS_COMB) | 64,186 (76%) | 70,321 (84%) | 83,640 |
| flip-flops | 43,616 | 49,801 | 83,640 |
| LUT RAM write ports | 385 | 625 | 10,455 |
| EBR | 175 (84%) | 175 | 208 |

Seed 23 routed: 440 s of annealing after the static placer and 774 s of
router2. router2 did not converge on the other three: its overuse grew on
seeds 1, 11 and 37 (to 3,300, 3,900 and 4,300 wires), and they were stopped
after 25 to 35 minutes of routing.

## Result
scripts/check_timing.py on seed 23 gives the next table.

| clock | target MHz | run 10, seed 23 | run 07, seed 4 |
|---|---|---|---|
| core_clk | 72 | 53.52 | 56.45 |
| gear_clk, banks 2 and 3 | 120 | 110.71 | 100.61 |
| gear_clk, banks 6 and 7 | 120 | 111.87 | 102.19 |
| eth_rx_clk, eth_tx_clk | 125 | 227.95, 233.10 | met |
| jtck, ref_clk | 25 | 211.95, 165.48 | met |

The hold margin is at least 0.108 ns, every edge-clock pin is on dedicated
routing, and every clock crossing is within its capture period but one: the
reset assertion from ref_clk into the right gear clock took 9.50 ns against
8.33. scripts/path_report.py gives the groups below, against 13.89 ns on
core_clk and 8.33 ns on the gear clocks.

| group | inputs | failing | worst arrival ns | slack ns |
|---|---|---|---|---|
| credit loop | 3,959 | 3 | 14.52 | -0.63 |
| transmit queues | 4,692 | 0 | 13.81 | 0.08 |
| transmit ECRC | 480 | 66 | 16.37 | -2.48 |
| transmit LCRC | 2,390 | 6 | 15.31 | -1.42 |
| receive LCRC | 2,025 | 0 | 13.73 | 0.16 |
| receive ECRC | 610 | 0 | 13.34 | 0.55 |
| receive framer | 5,573 | 0 | 13.73 | 0.16 |
| pair controller, left | 4,350 | 10 | 8.94 | -0.61 |
| pair controller, right | 2,975 | 3 | 9.03 | -0.70 |

The credit loop now misses by 0.63 ns on 3 inputs, against 2.79 ns on 30
in run 07; the receive side meets. The worst core_clk path runs from link
2's flow_up register, placed at row 75, to its arbiter at row 33, then
through the ingest's drop decision into the descriptor store's SECDED
encoder and an EBR input:

    Info:   clk-to-q  0.46  0.46 Source g_link[2].g_tl.u_tl_link.flow_up_TRELLIS_FF_Q.Q
    Info:    routing  2.82  3.28 Net g_link[2].g_tl.u_tl_link.flow_up (73,75) -> (73,33)
    Info:    routing  6.69 12.62 Net ...u_ingest_vc0.dropping_..._Z[1] (57,24) -> (60,25)
    Info:      setup  0.20 18.68 Source g_link[2].g_tl.u_tl_link.u_assembler.u_store.memory.0.3.DIA14
    Info: 2.53 ns logic, 16.15 ns routing

The worst gear path, in link 4's pair controller, spends 6.91 of 9.03 ns
in routing. As in run 07, the image fails on spread, not on logic depth: a
link's cells reach over half the die height (runs/placement-product.png,
one colour a link), and 86% of the worst core path is routing.

## What follows
The regions of run 09 would keep each link in its band, but no product
image has been placed with them, and today's links fill them to 91%. The
store's write path gains a register stage between the drop decision and the
encoder where the regions alone do not close it. The reset assertion into
the right gear clock needs a local release stage, as the link resets got in
run 06.

## Not checked
Only one of four seeds routed, so the figures are one placement's. The
image still has three PLLs and the traffic ports, and holds none of the
crossbar, MAC, host bridge and flash controller.
