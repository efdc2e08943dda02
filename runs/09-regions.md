# Placement regions and one link PLL

## Run
Both images were synthesized from the RTL of commit 7b8a566, where banks 2
and 3 take the link PLL through the left edge-clock bridge (a later commit
changes one comment of the clock ring). The product image (default
TL_LINKS, 760 s of synthesis) was placed by nextpnr-ecp5 `--85k --package
CABGA554 --speed 7 --router router2 --threads 2` with the pre-place script
that scripts/gen_regions.py writes from flow/regions.txt, on the committed
seed 1 and the release seeds 11, 23 and 37. The machine ran other
place-and-route jobs at the same time, at a load of 17 to 20 on 15 cores.

Packing gives the fill of run 07 less the right-side PLL: 70,315 of 83,640
logic cells (84%), 49,801 flip-flops, 625 LUT RAM write ports, 175 of 208
EBR, 2 of 4 PLLs and one ECLKBRIDGECS. The pre-place script binds 117,446
cells to the link regions and gear strips and leaves the clock ring, reset,
JTAG bridge, clock monitors and the cells named after top-level nets free.

## Result: no product image was routed
Every attempt stopped in placement. The table lists them in order.

| attempt | placer | seeds | outcome |
|---|---|---|---|
| 1 | static | 1, 11, 23, 37 | stopped after 3 minutes, carry-chain cells were unbound (below) |
| 2 | static | 1, 11, 23, 37 | seeds 23 and 37 in strict legalisation for 58 minutes, seeds 1 and 11 for 10 and 28 minutes, then stopped |
| 3 | heap | 1, 11 | failed in the first legalisation after 16 minutes, as in run 04 |
| 4 | heap | 1, 11, 23 | no first iteration within 35 to 40 minutes, stopped |
| 4 | static | 37 | global placement still at 21% to 23% overlap after 9,500 iterations and two hours, stopped |
| 5 | static | 1, 11 | seed 1 in strict legalisation for 56 minutes, then stopped; seed 11 stopped in global placement to free a core for the testbench |

The failure of attempt 3:

    ERROR: Unable to find legal placement for cell
    'g_link[3].u_link_core.u_regs.start_LUT4_Z_C_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_C_Z_LUT4_D_Z_LUT4_Z_9'
    of type 'TRELLIS_COMB' after 221388245 attempts

To find the cell that stops HeAP without waiting for 221 million attempts,
the cell placement timeout was cut to 10,000 attempts
(`--placer-heap-cell-placement-timeout 2000000`, `--no-route`, seed 23),
with the regions and both fixes below. Without regions the image without
transaction layers passes its first HeAP iteration in 9.9 s under that
limit. With them, both images stop on a gear strip flip-flop:

    ERROR: Unable to find legal placement for cell
    'g_link[2].u_lane_gear.u_mode.acknowledge_TRELLIS_FF_Q' of type 'TRELLIS_FF'
    after 10001 attempts                                   (without transaction layers)
    ERROR: Unable to find legal placement for cell
    'g_link[4].u_lane_gear.u_pair_ctrl.fire_LUT4_Z_D_LUT4_Z_A_TRELLIS_FF_Q'
    of type 'TRELLIS_FF' after 10001 attempts              (product)

With every gear strip enlarged inside its link to a flip-flop fill of 49% to
57% (a trial table, not committed), the image without transaction layers
still stopped on a gear strip flip-flop
(`g_link[1].u_lane_gear.u_pair_ctrl.g_symbol[0].advance_..._TRELLIS_FF_Q_1`),
and the product image on a LUT of link 0's transmit queue
(`g_link[0].g_tl.u_tl_link.u_assembler.g_channel[0].g_kind[2].u_queue.g_ring.ring_free_next_LUT4_Z_9`).

## Causes and fixes
nextpnr's packer renames both halves of every CCU2C (`$nextpnr_CCU2C_...`),
so about 780 logic cells a link matched no region prefix. The pre-place
script now gives each such cell the region of most of its neighbours over
nets of at most 32 pins. 84 packer-made cells stay free and no carry chain
is split.

The packer also makes a LUT and the flip-flop that it feeds on DI one
cluster in one slice. Each link's register read path ends in flip-flops
named after top-level nets, so 414 pairs had their LUT bound to a link and
their flip-flop free, and such a pair has no legal place. That is the cell
of attempt 3, the same kind of cell as the failure of run 04, and the likely
reason why the static legaliser of attempt 2 did not finish. The flip-flop
now takes its LUT's region. A check on the packed image found no DI pair,
carry chain or LUT RAM pair split between regions.

Two causes remain. A gear strip lies within its link region, so the link's
core cells may fill the strip's slices before the gear cells, which may go
nowhere else, are legalised. The gear side's 2,010 flip-flops also run on
gear_clk and core_clk with several resets and enables, and the two
flip-flops of a slice share their clock, reset and enable. A larger strip
did not help, which points to the first cause. A strip that the core side
may not enter needs about 2,500 cells of its own, and the link's core side
then about 12,000, which leaves 200 cells of the device spare under the
budgets and no room for today's links. The link regions are sized for the area
budget of 10,500 sites a link, while today's links pack to about 13,270
logic cells each, which fills their regions to 91%. The static placer places
without regard to regions and then moves every cell into its region during
strict legalisation, which at this fill takes longer than an hour on the
loaded machine.

The image without transaction layers, which `make test` places, is
therefore placed without regions as before, and only the product image uses
them (Makefile, place-and-route stage).

## One link PLL
The image without transaction layers, seed 1, heap placer and router1,
routed in 258 s with the bridge. nextpnr promoted the PLL output through the
bridge as in run 01:

    Info: Promoted 'eclk[0]' to bank 2 ECLK1.
    Info: Promoted 'eclk[0]' to bank 3 ECLK1.
    Info: Promoted 'eclk[2]' to bank 6 ECLK0.
    Info: Promoted 'eclk[2]' to bank 7 ECLK0.

scripts/check_timing.py passed: all 49 edge-clock pins on dedicated routing,
every crossing within its capture period, and a hold margin of at least
0.243 ns. `make pack` added the bridge mode, and ecpunpack showed it in the
bitstream. Planted fault F004, which turns that edit into a plain copy, was
caught by `make pack` in 12 s ("the bitstream lacks the edge-clock bridge's
mode bit"). The top-level resets run passed all 8 of its tests on the new
clock ring: each gear bank reset retrained its own links, and the links of
the other banks stayed in L0 without an error.

| clock | target MHz | run 05, seed 1, three PLLs | run 09, seed 1, two PLLs |
|---|---|---|---|
| core_clk | 72 | 104.49 | 98.19 |
| gear_clk, banks 2 and 3 | 120 | 127.06 | 134.68 |
| gear_clk, banks 6 and 7 | 120 | 124.52 | 121.61 |
| eth_rx_clk | 125 | 249.00 | 253.04 |
| eth_tx_clk | 125 | 257.20 | 258.33 |
| jtck | 25 | 249.94 | 241.49 |
| ref_clk | 25 | 189.32 | 187.79 |

The run 05 column is an earlier RTL (commit 735520b) before the unit
reductions, so the difference is not the PLL's alone. The start-up reset
from ref_clk into the right gear clock took 6.39 ns against 8.33.

## Signals across region boundaries
scripts/check_placement.py lists every net between two regions, or between
a region and a free cell, with whether a register drives it and a register
(flip-flop D input, EBR or LUT RAM write port) takes it. On the packed
product image the following cross without a register on both sides.

| from | to | nets | signals |
|---|---|---|---|
| links 0 to 3 | link 4 | 64 to 66 each | register read data: synthesis folds the top-level read multiplexer into LUTs named under `g_link[4].u_link_core.u_regs`, so it is bound to link 4's region |
| link 4 | links 0 to 3 | 3 each | select of that multiplexer |
| gear strip | its link | 52 to 60 a link (logic at the sink), 4 to 22 through logic on both sides | receive FIFO read data from LUT RAM (`g_rx_fifo[*].u_fifo.memory`), empty flags, eye map index, `rx_blind`, status valid into enables |
| link | its gear strip | 31 to 39 | transmit columns and valid into the FIFO's LUT RAM address logic, deskew pointers |
| free cells | every link | 3 to 45 | register bus address and write decode, core reset distribution (333 sinks a link), gear reset request |
| every link | free cells | 25 to 43 | `link_up`, DELAYF controls (`delay_move`, `delay_direction`, `delay_loadn`) to the pins, `lane_word` to the I/O registers |

The register bus data and address (`bus_wdata`, `bus_addr`, `bus_write`),
the held pair counts of the gear side and the sideband synchronizers are
registered on both sides. The crossbar ports are not built, so none of them
is on this list yet.

## Not checked
No product image was routed, so its clock figures, hold, path report groups
and worst paths are not known, and nothing in it can be compared with run
07. runs/placement-regions.png shows the regions over the unconstrained
placement of the image without transaction layers, seed 1: links 3 and 4
(orange and purple) sit left of the middle, away from their strips on the
right, which is what the regions are meant to prevent. The bridge was
checked in the routed configuration and the bitstream, not on a device.
