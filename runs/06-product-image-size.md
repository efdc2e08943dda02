# Product image at full size, and three transaction layers placed

## Full size
`make synth` and nextpnr-ecp5 `--85k --package CABGA554 --speed 7 --placer
heap --router router1 --seed 1` on the RTL of commit 96611c6: the I/O ring
and lane units of all five links, and on every link the transmit assembler,
link layer, receive path and traffic port. Synthesis took 19 minutes.
Packing gave the following utilization.

| resource | used | device | share |
|---|---|---|---|
| logic cells (TRELLIS_COMB) | 106,094 | 83,640 | 126% |
| flip-flops | 58,376 | 83,640 | 69% |
| LUT RAM write ports (TRELLIS_RAMW) | 1,715 | 10,455 | 16% |
| EBR (DP16KD) | 175 | 208 | 84% |

The run stopped in the placer after 7 minutes:

    ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.

The image before commit 96611c6 (commit 5b4bf18) needed 112,525 logic cells
(134%) with 2,805 DPR16X4 LUT RAMs and 120 EBR. Each DPR16X4 takes about
eight logic-cell sites in nextpnr's count, so the VC1 replay buffer (128
DPR16X4 a link) and the traffic-port queues (90 a link) moved to EBR, which
saved 6,431 sites and used 55 more EBR.

Sites per unit, from synthesis of each unit alone (LUT4 plus two per CCU2C
plus eight per DPR16X4, which is within 3% of nextpnr's count on the whole
image):

| unit, one link | LUT4 | CCU2C | DPR16X4 | sites | FF | EBR |
|---|---|---|---|---|---|---|
| transmit assembler | 4,175 | 570 | 191 | 6,843 | 2,906 | 10 |
| link layer with receive path | 5,687 | 513 | 115 | 7,633 | 3,872 | 15 |
| traffic port | 934 | 80 | 0 | 1,094 | 941 | 10 |
| lane unit, core side (link_core) | 2,039 | 110 | 21 | 2,427 | 746 | 0 |
| lane unit, gear side (lane_gear) | 1,230 | 177 | 17 | 1,720 | 2,329 | 0 |

The image without transaction layers takes 22,942 logic cells (run of
`make pnr TL_LINKS=0`), and each link's transaction layer about 16,600 in
the whole image. Inside the transmit assembler the two packet engines take
2,255 sites, the six queues 2,691 (174 DPR16X4 of descriptors) and the
arbiter 773. Inside the link layer the VC0 replay side takes 1,607, the
receive queues 1,457, the DLLP scheduler 799, the receive ingress checks 794
and the framer 734 (synthesis with the hierarchy kept).

The architecture estimates 50,800 LUTs for the whole image, with crossbar,
MAC, host bridge and flash controller, which are not built. The units built
so far take about twice that, and the device has 83,640.

## Three transaction layers, first run
To have timing figures of the transaction units on the device, the image was
built with the transaction layer on links 0, 2 and 4 only (`make synth
TL_LINKS=21`), on the same RTL: 72,813 logic cells (87%), 42,098 flip-flops,
1,105 LUT RAM write ports and 105 EBR. Four place-and-route runs went side
by side, all on seed 1 but one:

| placer, router, seed | time | core_clk (72) | gear_clk right (120) | gear_clk left (120) |
|---|---|---|---|---|
| heap, router1, 1 | stopped by hand; its log was overwritten by a later run in the same folder | - | - | - |
| heap, router1, 11 | stopped by hand after 97 min of routing, 64,355 of 319,760 arcs left | - | - | - |
| heap, router2, 1 | 35 min | 57.60 | 109.97 | 76.09 |
| static, router2, 1 | 34 min | 62.15 | 92.64 | 98.55 |

router1 cleared about 2,000 arcs a minute for the first hour and 7,000 at
the end. router2 routed both placements in about 8 minutes. Every other
clock met (eth_rx_clk, eth_tx_clk, jtck, ref_clk) and all 48 edge-clock pins
were on dedicated routing in both router2 runs. Every clock crossing of
scripts/check_timing.py was within its capture period in the static run; in
the heap run the start-up reset assertion from ref_clk into gear_clk left
took 8.44 ns against 8.33.

The worst path of each failing clock is a wire across the die, and the
logic on it is one to seven LUTs:

    core_clk, heap: 17.36 ns, logic 1.02, routing 16.34, 1 LUT
      from u_reset_ctrl.u_core_rst.chain (96, 8)
      to   g_link[1].u_link_core.u_regs.pattern_request... (16, 39), one net 11.98 ns
    core_clk, static: 16.09 ns, logic 1.92, routing 14.17, 7 LUTs
      from g_link[4].u_link_core.u_ltssm.next_state (112, 69)
      to   g_link[4].g_tl.u_tl_link.u_assembler.u_engine_vc0.corrected... (57, 90)
    gear_clk left, heap: 13.14 ns, logic 1.02, routing 12.12, 1 LUT
      from the bank reset register behind g_link[1].u_gear_reset (86, 30)
      to   g_monitor[3].u_monitor.u_count.u_reset_join... (113, 23), one net 7.61 ns
    gear_clk right, static: 10.80 ns, logic 1.02, routing 9.77, 1 LUT
      from the bank reset register behind g_link[4].u_gear_reset (97, 41)
      to   g_link[4].u_lane_gear.u_pair_ctrl.eye_map... (100, 18), one net 7.59 ns

Three of the four are the release of a reset that comes from one register
for the whole die or bank and fans out to every register of its domain. The
fourth runs from link 4's LTSSM through the link state that the lane unit
passed on unregistered, into the flush logic of its assembler, which the
placer put 55 columns away from the lane unit. Each transaction layer fills
about a third of the die, and link 0's reaches from the left edge to the
right.

Fixes (commit 0d6ebcf): each link's lane unit (both sides), transaction
layer and each clock monitor release a local copy of their domain reset two
cycles after the domain reset, and the lane unit registers lk_link_up,
lk_link_reset and lk_recovery.

## Second run
Heap placer and router2 on seed 1, RTL of commit 0d6ebcf, 27 minutes:
core_clk 62.69 MHz (72), gear_clk right 120.03 (120), gear_clk left 69.83
(120). The static run was stopped while router2's overuse rose.

    gear_clk left: 14.32 ns, logic 1.02, routing 13.30, 1 LUT
      from g_link[2].u_lane_gear.release_meta (108, 28)
      to   g_monitor[3].u_monitor.u_count.u_reset_join... (122, 42), one net 7.15 ns
    core_clk: 15.95 ns, logic 2.75, routing 13.20, 11 LUTs
      from g_link[2].u_gear_reset.chain (95, 31)
      to   g_link[2].u_link_core.u_ltssm.next_phase... (22, 92)

Yosys had merged the identical local reset stages of link 2's gear side and
the left gear-clock monitor, and the gear-reset synchronizers of the links
of one bank, so one register again drove blocks across the die. Fix (commit
172269d): a keep attribute on these processes and in every sync_bit holds
one copy per block.

## Third run
`make pnr TL_LINKS=21 PLACER=static ROUTER=router2` on the RTL of commit
172269d, 34 minutes: 72,777 logic cells (87%), 43,227 flip-flops. A heap
run beside it was stopped while router2's overuse rose.

| clock | target MHz | first run, static | third run, static |
|---|---|---|---|
| core_clk | 72 | 62.15 | 61.50 |
| gear_clk, banks 2 and 3 | 120 | 92.64 | 101.50 |
| gear_clk, banks 6 and 7 | 120 | 98.55 | 96.89 |
| eth_rx_clk | 125 | 247.16 | 235.68 |
| eth_tx_clk | 125 | 232.61 | 249.63 |
| jtck | 25 | 168.32 | 175.78 |
| ref_clk | 25 | 133.98 | 148.28 |

No reset path is among the worst paths any more. Each is now inside one
unit, with most of its delay in routing between cells a few tiles apart:

    core_clk: 16.26 ns, logic 2.33, routing 13.93, 9 LUTs
      from g_link[0].g_tl.u_tl_link.u_link_layer.u_rx.u_frame.body_word (88, 36)
      to   g_link[0].g_tl.u_tl_link.u_link_layer.u_rx.u_frame.tlp_end... (94, 37)
    gear_clk right: 9.85 ns, logic 2.12, routing 7.73, 8 LUTs
      from g_link[3].u_lane_gear.u_pair_ctrl.g_symbol[0].group_aln (118, 6)
      to   g_link[3].u_lane_gear.u_pair_ctrl.done... (121, 9)
    gear_clk left: 10.32 ns, logic 2.54, routing 7.78, 10 LUTs
      from g_link[2].u_lane_gear.u_pair_ctrl.finder_start (6, 91)
      to   g_link[2].u_lane_gear.u_pair_ctrl.finder_clear... (6, 92)

scripts/check_timing.py (which reads router2 logs since commit e39326d)
failed the three clocks and one crossing, the start-up reset assertion from
ref_clk into gear_clk right at 8.44 ns against its 8.33 ns capture period.
Every other crossing was within its period, the hold margin was at least
0.108 ns (at an EBR address input of a traffic-port queue), and all 48
edge-clock pins were on dedicated routing. Its placement picture was
replaced by that of the product image in run 07.

## What limits closure
1. Size. The product image needs 126% of the device. Until the units
   shrink, the full-size image cannot be placed at all, and the partial
   image runs at 87%.
2. Congestion at 87%. Paths between cells a few tiles apart spend 6 to 14
   ns in routing: the core_clk path above has 2.33 ns of logic and 13.93 ns
   of routing with its ends six columns apart. router2 routed four of the
   six placements it was given; on the other two its overuse rose and the
   runs were stopped.
3. Logic depth at 120 MHz in the pair controller (8 to 10 LUTs) and at 72
   MHz in the receive framer (9 LUTs), which meet their clocks in lighter
   images (run 05) but not at this density.
4. Spread. Each transaction layer takes about a third of the die and is
   placed away from its lane unit and pins (link 0's reaches across the top
   of the die), so any signal between a lane unit and its link layer is
   long.

## Not checked
Neither the credit-check-to-grant loop of the arbiter nor a CRC tree was the
worst path of core_clk in these runs. nextpnr reports one path per clock, so
their own slack in the image is not known. Out of context, on their own,
the transmit assembler reached 97.6 MHz and the link layer 95.9 to 97.7 MHz
against 96 MHz, with their worst paths in the ingest ready logic and in the
receive ingress checks. Timing inside the I/O cells, hold between related
clocks and I/O against the board are not analysed, as in run 05.
