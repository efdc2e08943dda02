=========
Floorplan
=========

The die is split by side. Links 0, 1 and 2 are placed on the left, link 0
beside bank 7 and links 1 and 2 beside bank 6. Links 3 and 4 are placed on
the right beside banks 2 and 3. The crossbar, the host bridge and the flash,
monitor and counter logic take a middle column just right of the centre, and
the Ethernet MAC the top right beside bank 1. Each link region holds a gear
strip along the device edge beside its pins, where the gear side of its lane
unit is placed, and every EBR of the link. flow/regions.txt gives every
region as a union of rectangles of the device grid, and
scripts/gen_regions.py checks the table and turns it into nextpnr's pre-place
script.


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
83,640. The EBR rows and the multiplier rows hold no logic cells. Every logic
cell has a flip-flop beside it, so the flip-flop count of a region equals its
logic cell count.


2 Sizing
========

A region may be filled to at most 80% of its logic cells by the budget of
the units that it holds, and to at most 80% by the flip-flops that they use.
It must hold at least as many EBR as they use. The budgets are those of the
area budget of the Root Card Architecture (section 12.2): 10,500 sites for a
link, of which 900 for the gear side of its lane unit, and 8,700 for the
shared units. The MAC's share of the 8,700 follows its estimate, 2,000 of the
7,800 LUTs of the shared units, so it gets 2,200 and the middle 6,500.

The flip-flop and EBR figures are those of the packed product image of
project run 09. A link uses 35 EBR (transmit assembler 14, link layer 18,
traffic port 3) and 9,343 to 9,803 flip-flops, of which 2,006 to 2,008 are on
the gear side. The gear side is the one unit whose flip-flops outnumber its
logic cells (2,008 against 1,225), so its flip-flops size its strip.

The least logic cells of each region follow from these figures.

=============  ======  ==========  ===  =================  ===============
Region         Budget  Flip-flops  EBR  Least logic cells  Sized by
=============  ======  ==========  ===  =================  ===============
link           10,500  9,900       35   13,125             budget
gear strip     900     2,010       0    2,513              flip-flops
middle         6,500   0           6    8,125              budget
MAC            2,200   0           6    2,750              budget
=============  ======  ==========  ===  =================  ===============

Five links, the middle and the MAC need 76,500 logic cells at this fill,
which leaves 7,140 of the device to share out. All of it goes to the link
regions, so the clock ring, reset and register logic (1,500 sites in the
budget) is placed in the free cells of whichever region lies near its
connections.

A gear strip lies within its link region and shares its cells. The link's
budget covers both, and the core side may use what the gear side leaves of
the strip. A strip apart from its link would need 2,513 cells of its own for
the flip-flops, and five such strips with five link cores of 12,000 and the
shared regions would need 83,675 cells, more than the device holds.

The EBR decide the shape of the left regions. A left link needs 35 EBR, and
each row has only 28 left of the centre, so no left link can take its EBR
from one row. Link 0 takes all of row 22 and the seven EBR of row 22 just
past the centre, link 1 all of row 46 and seven of row 70, and link 2 the
rest of row 70 and all of row 82. The right side keeps 89 EBR for links 3 and
4 (35 each) and the shared units (12), and link 3 takes the six EBR of row 46
in the middle column to reach its 35.


3 Regions
=========

The regions of flow/regions.txt are given in the next table, with the
figures that scripts/gen_regions.py prints for them. Fill is the budget over
the region's logic cells, and flip-flop fill the flip-flops over the same.

==========  =====================  ===========  ====  ========  ====================================
Region      Extent                 Logic cells  Fill  FF fill   EBR
==========  =====================  ===========  ====  ========  ====================================
link0       x 2-65, y 2-45         14,600       72%   68%       35: row 22 x 4-82
link0-gear  x 2-18, y 26-45        2,584        35%   78%
link1       x 2-65, y 28-69        14,440       73%   69%       35: row 46 x 4-64, row 70 x 51-64
link1-gear  x 2-19, y 47-65        2,592        35%   78%
link2       x 2-65, y 59-93        14,480       73%   68%       49: row 70 x 4-49, row 82 x 4-64
link2-gear  x 2-19, y 66-85        2,592        35%   78%
link3       x 81-124, y 2-50       14,760       71%   67%       35: row 22 x 98-120, row 46 x 69-120
link3-gear  x 108-124, y 26-45     2,584        35%   78%
link4       x 81-124, y 51-93      14,080       75%   70%       36: rows 70 and 82, x 82-120
link4-gear  x 107-124, y 66-85     2,592        35%   78%
middle      x 66-80, y 18-93       8,400        77%             12: rows 70 and 82, x 69-80
mac         x 66-89, y 2-17        2,880        76%             6: row 22 x 84-96
==========  =====================  ===========  ====  ========  ====================================

The extents are bounding boxes. Link 0 holds the upper left and reaches down
the edge to its pins, link 1 the band below it with its strip and a step at
x 50 to reach row 70, and link 2 the lower left. The left links together hold
43,520 logic cells, two columns past the centre line at x 63, and the right
side 40,120. The left is filled to 72% by its budgets and the right to 74%.
Apart from the strips within their links, no tile belongs to two regions, and
no tile is left out.

A cell belongs to the region whose name prefix is the longest that matches
it, so the lane unit's gear side (``g_link[N].u_lane_gear.``) goes to the gear
strip and the rest of the link's generate scope (``g_link[N].``) to the link
region. Only logic cells, flip-flops, LUT RAM write ports and EBR are bound.
I/O cells, DELAYF, edge clocks and PLLs stay where their pins and the clock
network put them. The crossbar, host bridge, flash and MAC prefixes match no
cell until those units are built, and the traffic port stays in its link's
region while it stands in for the crossbar port.

nextpnr's packer names the two halves of every CCU2C afresh
(``$nextpnr_CCU2C_...``), so a carry chain loses its prefix. The pre-place
script gives each such cell the region of most of its neighbours, counted over
nets of at most 32 pins because constants and resets say nothing of place. On
the product image this binds about 780 logic cells a link, leaves 84
packer-made cells free, and puts no carry chain in two regions. Cells that
synthesis names after a top-level net (the JTAG bridge, the clock monitors and
the slot and global register logic) carry no prefix either and are placed
freely.

The packer also puts a LUT and the flip-flop that it feeds on DI into one
slice as a cluster. Where the LUT is bound and the flip-flop carries no
prefix, as at the end of each link's register read path, the pair has no legal
place, so the flip-flop takes its LUT's region, and a pair with a free LUT
stays free (414 pairs on the product image).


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
- a tile lies in two regions, other than a strip within its link, or a strip
  reaches outside its link;
- a unit is missing from flow/area_units.txt, or the device list cannot be
  read.

scripts/check_placement.py binds the cells of the routed netlist by the same
rules and fails when a bound cell of a region lies outside it, or when a link's EBR lies outside the EBR
band of its region. Both checks are seen to fail on bad input in
tests/test_regions.py. ``make pnr`` runs the generator before every placement,
and ``make placement-check`` runs the routed check.


5 Placement
===========

Only the product image is placed with the regions. The image without
transaction layers, which ``make test`` places with HeAP, keeps its
unconstrained placement, because HeAP with the regions made no first
iteration within 35 minutes on the product image, nor within 3 minutes on that
image, where an iteration takes 5 s without regions (project run 09). nextpnr's static placer
takes no account of regions until its strict legalisation, which moves each
cell into its region from wherever the unconstrained solution left it. On
the product image that legalisation ran for close to an hour without
finishing, so neither placer has completed with the regions. The product image's
links are larger than their budget today, which fills their regions to about
91% of their logic cells, and no placement of it with the regions has
completed yet (project run 09).

HeAP stops on gear strip flip-flops with the regions. Because a strip lies
within its link region, the link's core cells may take the strip's slices
before the gear cells, which may go nowhere else, are legalised. A strip
that the core side may not enter needs about 2,500 cells of its own for the
flip-flops, and the core side of a link then about 12,000 cells for its
budget. Five such links and the shared regions leave 200 cells of the device
spare, so exclusive strips fit the budgets but not today's links.
