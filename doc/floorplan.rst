=========
Floorplan
=========

The die is split by side. Links 0, 1 and 2 are placed on the left, link 0
beside bank 7 and links 1 and 2 beside bank 6. Links 3 and 4 are placed on
the right beside banks 2 and 3. Each link has a band that holds its transmit
assembler, link layer and the core side of its lane unit with their EBR,
which keeps the credit-check-to-grant loop, the ECRC and LCRC trees and the
replay control of a link together. The gear side of each lane unit is placed
in a strip along the device edge beside its pins. The crossbar, the host
bridge and the flash, monitor and counter logic take a middle column just
right of the centre, and the Ethernet MAC the top right beside bank 1. No two
regions share a tile, and every tile lies in a region. Cells that belong to
no region are placed in the regions that hold no cell, which today are the
middle and the MAC regions. flow/regions.txt gives every region as a union of
rectangles of the device grid, and scripts/gen_regions.py checks the table and
turns it into nextpnr's pre-place script.


1 Device Grid
=============

The figures below are read from nextpnr's own bel list of the LFE5U-85F,
which scripts/gen_regions.py lists on its first run. Coordinates are the
tile column x and row y of nextpnr and of the placement picture.

=======================  ===================================================
Item                     Location
=======================  ===================================================
logic tiles              x 2 to 124, y 2 to 93, eight logic cells each
EBR rows                 y 22, 46, 70 and 82, 52 EBR each
EBR left of the centre   x 4 to 64, 28 in each row (112 in all)
EBR right of the centre  x 69 to 120, 24 in each row (96 in all)
multiplier rows          y 10, 34 and 58 (unused)
link 0 pins, bank 7      x 0, y 35 to 44
link 1 pins, bank 6      x 0, y 47 to 56
link 2 pins, bank 6      x 0, y 71 to 80
link 3 pins, bank 2      x 126, y 35 to 44
link 4 pins, bank 3      x 126, y 71 to 80
RGMII pins, bank 1       x 69 to 85, y 0
edge-clock bridge        x 0, y 46 (ECLKBRIDGECS1 and BRGECLKSYNC1)
=======================  ===================================================

A logic row holds 984 logic cells across the die, so the 85 logic rows hold
83,640. The left half (x 2 to 65) holds 43,520 of them and the right half
40,120. The EBR rows and the multiplier rows hold no logic cells. Every logic
cell has a flip-flop beside it. A slice holds two logic cells and two
flip-flops, and its two flip-flops share one clock, one set or reset and one
clock enable.


2 Sizing
========

A region may be filled to at most 80% of its logic cells by the budget of
the units that it holds, and to at most 80% by the flip-flops that they use.
It must hold at least as many EBR as they use. The budgets are those of the
area budget of the Root Card Architecture (section 12.2): 4,100 sites for the
transmit assembler, 1,900 and 2,300 for the two halves of the link layer, 900
for the gear side of the lane unit and 8,700 for the shared units. The MAC's
share of the 8,700 follows its estimate, 2,000 of the 7,800 LUTs of the
shared units, so it gets 2,200 and the middle 6,500.

The packed product image of project run 12 holds the cells below for each
link. A logic cell is a LUT4, one half of a CCU2C or one half of a LUT RAM.

========================================  =============  ============  ===
Unit                                      Logic cells    Flip-flops    EBR
========================================  =============  ============  ===
transmit assembler and link layer         9,076-9,177    5,863-5,894   32
lane unit, core side                      1,273-1,388    534-812       0
lane unit, gear side                      1,167-1,182    1,144-1,146   0
traffic port and transaction registers    600-800        670-690       3
========================================  =============  ============  ===

A link thus packs to about 12,400 logic cells against its budget of 10,500
sites. Three left links need 37,300 of the 43,520 logic cells of the left
half (86%), and the right half holds two links and the shared regions, so
the regions bind only what must stay beside the link's pins. The band of a
link holds its transmit assembler, link layer and lane core (10,390 to 10,605
logic cells with the carry chains), which fill it to 80% to 87%. The traffic
port, which stands in for the crossbar port, and the transaction-layer
registers are placed with the other cells of no region in the middle and MAC
regions (5,918 logic cells in 11,280, 52%). Without the lane core, the bands
are filled to 70% to 75%, but the cells of no region then need 12,706 logic
cells, more than the 11,280 of the free regions.

The gear side has 106 to 107 control sets (clock, reset and enable) among its
1,146 flip-flops. Two flip-flops share a slice only within one control set, so
they need at least 602 to 607 slices, which is 1,214 logic cells. Each strip
holds at least 1,904 logic cells, so that the gear side takes at most 64% of
its slices.

The EBR decide where the bands reach. A band needs 32 EBR and each row has
only 28 left of the centre, so link 0 takes all of row 22 and four EBR of row
22 just past the centre, link 1 all of row 46 and four of row 46 past the
centre, and link 2 row 82 with part of row 70. The right side keeps the
other 88 EBR for links 3 and 4 and the shared units (18).


3 Regions
=========

The regions of flow/regions.txt are given in the next table, with the
figures that scripts/gen_regions.py prints for them. Fill is the budget over
the region's logic cells, flip-flop fill the flip-flops of its units over the
same, and packed fill the logic cells bound to it in the packed image of
project run 12 over its logic cells.

==========  ======================  ===========  ====  =======  ===========  ===
Region      Extent                  Logic cells  Fill  FF fill  Packed fill  EBR
==========  ======================  ===========  ====  =======  ===========  ===
link0       x 2-65, y 2-27          12,288       78%   54%      85%          32
link0-gear  x 2-15, y 28-45         1,904        47%   60%      62%          0
link1       x 16-65, y 28-61        12,400       77%   54%      86%          32
link1-gear  x 2-15, y 47-65         2,016        45%   57%      58%          0
link2       x 16-65, y 62-81, and   12,992       74%   51%      80%          49
            x 2-65, y 82-93
link2-gear  x 2-17, y 66-81         1,920        47%   59%      61%          7
link3       x 81-124, y 2-50        12,632       76%   53%      82%          34
link3-gear  x 111-124, y 26-45      2,128        42%   54%      56%          0
link4       x 81-124, y 51-93       12,144       79%   55%      87%          36
link4-gear  x 103-124, y 71-81      1,936        46%   59%      60%          0
middle      x 66-80, y 18-93        8,400        77%                         12
mac         x 66-89, y 2-17         2,880        76%                         6
==========  ======================  ===========  ====  =======  ===========  ===

The extents are bounding boxes, from which the strips, the MAC region and
the EBR row segments of other regions are cut. Link 0 holds the top of the left half,
link 1 the band below it beside both left strips, and link 2 the bottom. Apart
from the EBR row segments just past the centre, the band of a left link is a
rectangle or two, because the heap placer clamps every cell of a region to
the bounding box of the region's bels.

A cell belongs to the region whose name prefix is the longest that matches
it. Only logic cells, flip-flops, LUT RAM write ports and EBR are bound. I/O
cells, DELAYF, edge clocks and PLLs stay where their pins and the clock
network put them. The crossbar, host bridge, flash and MAC prefixes match no
cell until those units are built. The pre-place script applies five further
rules.

- nextpnr's packer names the two halves of every CCU2C afresh
  (``$nextpnr_CCU2C_...``), so a carry chain loses its prefix. Each such cell
  takes the region of most of its neighbours, counted over nets of at most 32
  pins because constants and resets say nothing of place.
- A carry chain is placed as one cluster, so all cells of a chain, found
  through their carry nets, take the region of most of its bound cells.
- The packer puts a LUT and the flip-flop that it feeds on DI into one slice
  as a cluster, so the flip-flop takes its LUT's region.
- Each region is applied as two nextpnr regions, one of its logic cells and
  one of its EBR. An EBR row segment past the centre would otherwise widen
  the band's bounding box into its neighbours.
- Every cell bound to no region is held to the regions that hold no cell.
  nextpnr's annealer swaps a cell with the cell on its target bel without
  checking the displaced cell's region, so where regions overlap, a free cell
  can push a bound cell out of its region, and the annealer then searches
  for ever for a bel of that region near the cell (project run 12). With
  disjoint regions both cells of a swap share one region. The same rule
  keeps the free cells out of the gear strips, where a free LUT and
  flip-flop pair could take a slice that the legaliser cannot rip up for the
  strip's own cells.

The script prints the packed fill of every region in the place-and-route log.


4 Checks
========

scripts/gen_regions.py fails, and writes no pre-place script, when any of
the following holds:

- a region's budget, or the flip-flops of its units, exceed 80% of its logic
  cells;
- a region holds fewer EBR than its units use;
- a gear strip has no rectangle along the device edge that covers every pin
  row of its link;
- a region marked for one side holds an EBR of the other (every shared region
  is marked right);
- a tile lies in two regions, other than a region listed within another, or
  such a region reaches outside the region that holds it;
- a logic or EBR tile lies in no region, which would stretch the bounding
  box of the free regions across the die;
- a unit is missing from flow/area_units.txt, or the device list cannot be
  read.

scripts/check_placement.py binds the cells of the routed netlist by the same
prefix, packer, chain and pair rules and fails when a bound cell of a region
lies outside it, when a link's EBR lies outside the EBR band of its region,
or when a cell of no region lies inside a region that holds cells. Both
checks are seen to fail on bad input in tests/test_regions.py. ``make pnr``
runs the generator before every placement, and ``make placement-check`` runs
the routed check.


5 Placement
===========

The product image is placed by the heap placer with the regions. The placer
solves the cell positions, clamps each cell to its region's bounding box,
spreads the cells and then legalises them, and a cell's search for a free bel
is clamped to the same box. The bands are filled to 80% to 87% of their logic
cells, where the legaliser's default of 10,000 tries a cell ran out on every
seed, so the limit is lifted for the product image. nextpnr's static placer
takes no account of the regions in its global placement, and its legaliser
searches outward from the unconstrained position without that clamp, so it
is not used with regions. The image without transaction layers, which
``make test`` places, keeps its unconstrained heap placement.

The product image places with the regions on the committed seed and the
release seeds, in 35 to 42 minutes of heap placement and 20 to 23 minutes of
annealing on a loaded machine. router2 meets several times the contention
of the unconstrained placement on it (8,000 to 12,000 overused wires after
13 iterations, against 1,550), and no product image has been routed with
the regions yet (project run 12).

The regions leave the shared units no room. The middle and MAC regions are
sized for the shared units' budget of 8,700 sites, and the cells of no region
(5,918 logic cells today, the traffic ports among them) take them while the
shared units are not built. When the crossbar, MAC, host bridge and flash
controller are added, the traffic ports go, but the clock ring, reset,
monitors and register logic (about 2,000 logic cells in the packed image)
need cells of their own, and the link bands cannot give them up below the
fill that they have now.
