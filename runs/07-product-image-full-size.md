# Units reduced, product image placed and routed at full size

## Sizes
Run 06 found the product image at 126% of the device. Every unit of a link
was then rebuilt for size, with its ports and the behaviour at them kept,
and each unit's tests, mutant lists and out-of-context run repeated. The
sites below are LUT4 plus two per CCU2C plus eight per DPR16X4 from a
flattened synthesis of each unit alone (`synth_ecp5 -nowidelut`), one link.

| unit | before | after | EBR before | EBR after |
|---|---|---|---|---|
| transmit assembler | 6,843 | 4,195 | 10 | 14 |
| link layer, transmit side | 3,825 | 2,267 | 5 | 6 |
| receive path and its link-layer half | 4,045 | 2,723 | 10 | 12 |
| traffic port and transaction registers | 1,858 | 796 | 10 | 3 |
| lane unit, core side | 2,421 | 2,023 | 0 | 0 |
| lane unit, gear side | 1,711 | 1,282 | 0 | 0 |
| one link | 20,703 | 13,286 | 35 | 35 |

The main changes:

- Transmit assembler: one descriptor store per channel (VC0 in four EBR,
  VC1 in LUT RAM) in place of six LUT-RAM stores, with each queue's head
  fetched into registers for the arbiter; one ECRC and one payload ECC
  decoder shared by the two engines; VC1 paths cut to one DW.
- Link layer: the VC0 entry table in EBR, VC1 replay in fixed slots, replay
  and InitFC timers on a microsecond tick, one synchronous flush for the
  core and link resets.
- Receive path: one CRC update each for the LCRC and ECRC, counters in two
  EBR behind four-bit prescalers and one adder, credit limits through one
  shared adder, posted and completion payloads in one RAM.
- Traffic port: queues, staging registers and counters in block RAM.
- Lane unit: pair-controller counters through one incrementer set, the
  four symbol FIFOs on one joint reset, the register read mux in one stage.
- Across units: a register with both an asynchronous reset and a
  synchronous clear costs a LUT a bit on the ECP5, because its flip-flop
  has one reset input, so clears that are always asserted with the core or
  link reset were folded into that reset.

The architecture estimates 8,600 LUTs a link for the transmit assembler,
link layer, receive path and lane unit. They now take 12,490 sites, and the
traffic port, which stands in for the crossbar, 796 more.

## Place and route
`make synth` of the product image on the RTL of commit 9315f36 took 11.5
minutes. nextpnr-ecp5 `--placer static --router router2 --seed 4` placed it
in 11.8 minutes of annealing after the static placer and routed it in 13.5
minutes of router2, 33 minutes in all with other runs on the machine. A
first run on the RTL of commit bb6cd53, before the framer's hunting flag,
routed on seed 1 with similar figures (below). Packing gave the following
utilization.

| resource | used | device | share | run 06 |
|---|---|---|---|---|
| logic cells (TRELLIS_COMB) | 70,321 | 83,640 | 84% | 106,094 (126%) |
| flip-flops | 49,801 | 83,640 | 60% | 58,376 |
| LUT RAM write ports (TRELLIS_RAMW) | 625 | 10,455 | 6% | 1,715 |
| EBR (DP16KD) | 175 | 208 | 84% | 175 |

scripts/check_timing.py found every clock crossing within its capture
period (the start-up reset assertion from ref_clk into gear_clk right took
7.24 ns against 8.33), a hold margin of at least 0.108 ns, at an EBR
address input of a VC1 replay buffer, and all 48 edge-clock pins on
dedicated routing. The clocks reached the following figures.

| clock | target MHz | seed 4, 9315f36 | seed 1, bb6cd53 | three transaction layers, run 06 |
|---|---|---|---|---|
| core_clk | 72 | 56.45 | 53.58 | 61.50 |
| gear_clk, banks 2 and 3 | 120 | 100.61 | 87.49 | 101.50 |
| gear_clk, banks 6 and 7 | 120 | 102.19 | 92.11 | 96.89 |
| eth_rx_clk | 125 | 236.35 | 233.37 | 235.68 |
| eth_tx_clk | 125 | 241.31 | 209.29 | 249.63 |
| jtck | 25 | 160.15 | 141.78 | 175.78 |
| ref_clk | 25 | 186.19 | 113.03 | 148.28 |

The worst path of each failing clock on seed 4:

    core_clk: 17.71 ns, logic 2.54, routing 15.17, 10 cells
      from g_link[0]...u_link_layer.u_tx.u_framer.queue_count (28, 12)
      to   g_link[0]...u_link_layer.u_tx.write_data... (23, 44), longest net 4.82 ns
    gear_clk right: 9.94 ns, logic 2.33, routing 7.61, 9 cells
      from g_link[3].u_lane_gear.u_pair_ctrl.finder_start (124, 21)
      to   g_link[3].u_lane_gear.start_detect... (122, 21)
    gear_clk left: 9.79 ns, logic 1.92, routing 7.87, 7 cells
      from g_link[2].u_lane_gear.start_detect (28, 86)
      to   g_link[2].u_lane_gear.u_pair_ctrl.direction... (3, 84)

On seed 1 of commit bb6cd53 the worst core_clk path (18.66 ns) ran from
link 0's transmit engine to a payload EBR 43 columns away over one net of
9.73 ns.

## Register groups
scripts/path_report.py (new with this run) reads the latest arrival that
nextpnr lists for every register input and reports the worst of each group
of flow/path_groups.txt. Its excerpt for seed 4:

    group                clock       inputs  failing  arrival   slack
    credit_loop          core_clk      4155       30    16.68   -2.79
    transmit_queues      core_clk      4977        1    14.28   -0.40
    ecrc_transmit        core_clk       108       26    16.55   -2.66
    lcrc_transmit        core_clk      2390        0    13.81    0.08
    lcrc_receive         core_clk      2030        0    13.34    0.55
    ecrc_receive         core_clk      2901        0    13.19    0.70
    receive_framer       core_clk      6516        7    14.73   -0.84
    pair_controller      gear_clk_left 10331      51     9.79   -1.45
    pair_controller      gear_clk_right 6855     323     9.86   -1.53

The credit-check-to-grant loop (every register of the five arbiters) misses
72 MHz by up to 2.79 ns on 30 of its 4,155 inputs, and the transmit ECRC by
up to 2.66 ns; on seed 1 of commit bb6cd53 they missed by 0.04 and 1.87
ns. The CRC groups are the registers of the process that updates each CRC,
so they bound the CRC trees from above. The transmit and receive LCRC and
the receive ECRC meet. Of the 1,051 failing core_clk register inputs, 389
are in the link layers' transmit sides, 281 in the transmit assemblers, 180
in the lane units' core side (131 of them link 4's registers) and 100 in
their gear side.

The placement is placement-product.png (links 0 to 4 in red, green, blue,
orange and purple, the rest grey). Links 0, 2, 3 and 4 sit on their own
side, but link 1 spreads from the left edge to the middle of the die, and
link 0's logic reaches into the rows of links 1 and 2.

## What limits closure
1. Density and spread. At 84% of the logic cells, paths between cells a few
   tiles apart spend most of their delay in routing: the core_clk path has
   2.54 ns of logic and 15.17 ns of routing, and the gear-clock paths 1.9
   to 2.3 ns of logic and 7.6 to 7.9 ns of routing.
2. Block RAM placement. The image uses 84% of the EBR. Nothing ties a
   link's payload and replay RAMs to its side of the die, and the worst
   core_clk path of the first run crossed 43 columns to one of them.
3. Logic depth of the pair controller (7 to 9 cells at 120 MHz), which
   meets its clock out of context (181.75 MHz) and in the image without
   transaction layers, but not here.
4. Router convergence. router2 routed two of the eleven placements it was
   given (below), so a seed sweep at this density costs an hour a success.

## Runs that failed
On the RTL of commit 9315f36, with `--placer static --router router2`,
seeds 1, 11, 23 and 37 (the release seeds) were stopped in router2 while
its overuse rose: seed 1 came down to 70 overused wires at iteration 70
and rose to over 7,000 by iteration 210. The heap placer with router2 on
seed 1 did the same (347 at iteration 72, 3,730 at iteration 94), and so
did seeds 2, 3 and 5 (7,056, 9,832 and 7,332 overused wires and rising when
stopped). On the RTL of commit bb6cd53, seed 11 was stopped
the same way. No fix was made: the runs differ from the two that converged
only in their placement.

## Not checked
Timing inside the I/O cells, hold between related clocks and I/O against the
board, as in runs 05 and 06. No seed of the release list (1, 11, 23, 37)
routed, so `make release` cannot report them.
