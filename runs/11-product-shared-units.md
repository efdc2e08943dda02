# Product image with the shared units

## Run
The product image was synthesized (`make synth-product`, 2,063 s on a
shared machine) from the RTL of commit f8d61fa, the
first with the crossbar, host bridge, register arbiter, MAC, flash
controller and link statistics in the top level and the traffic ports moved
to the test configuration. Each link's four crossbar ports pass two
crossbar_slice stages, one beside the link and one beside the crossbar. The
figures before are those of the product image of commit 5e32f08 (1,389 s),
which still ended every link in its traffic port.

| cell | 5e32f08 | f8d61fa | change |
|---|---|---|---|
| LUT4 | 48,301 | 58,904 | +10,603 |
| CCU2C | 4,825 | 5,216 | +391 |
| TRELLIS_DPR16X4 | 385 | 464 | +79 |
| TRELLIS_FF | 43,466 | 61,046 | +17,580 |
| DP16KD | 175 | 174 | -1 |

The next table shares the sites (LUT4, two per CCU2C, eight per DPR16X4)
and flip-flops of the new netlist out by the instance path in each cell's
name. Synthesis names a cell after the net it drives, so a cell whose
output is a port of its parent can be counted with the parent, and the
split is a close estimate rather than an exact one.

| instances | sites | flip-flops | EBR |
|---|---|---|---|
| link layers, 5 | 22,720 | 16,341 | 90 |
| transmit assemblers, 5 | 20,037 | 12,890 | 70 |
| crossbar | 6,810 | 7,409 | 1 |
| link cores, 5 | 6,660 | 2,829 | 0 |
| lane gears, 5 | 5,825 | 5,688 | 0 |
| MAC | 1,999 | 2,012 | 6 |
| transaction blocks' own logic, 5 | 1,618 | 840 | 5 |
| host bridge | 1,589 | 1,713 | 2 |
| port stages beside the crossbar, 20 | 1,311 | 4,310 | 0 |
| port stages beside the links, 20 | 1,175 | 4,205 | 0 |
| statistics | 636 | 150 | 0 |
| flash controller | 307 | 72 | 0 |
| register arbiter | 269 | 179 | 0 |

The RTL of commit 1ac8724, which only moves the link and statistics
registers of each stage into the stage's scope, was synthesized again by
`make test` (1,946 s) with the same counts but 58,934 LUT4.

## Result
scripts/check_units.py finds 13,938 cells of the crossbar, 3,630 of the
MAC, 3,188 of the host bridge, 258 of the flash controller and 600 of the
statistics, and no traffic port. On the netlist of commit 5e32f08 it fails
with no cell of any shared unit and 4,861 cells of traffic ports.
`make constraints-check IMAGE=product` packed the netlist (52 s): every port
has its pin and I/O standard, and the MDIO tri-state became the pin's own
buffer.

The port stages cost 8,515 flip-flops and 2,486 sites. Each stage holds a
whole cycle (the 146-bit descriptor and a data word) and a spare data word,
and 40 stages are needed for five links with two channels each way. The
crossbar alone is 6,810 sites against its 2,500 LUTs of the requirements.

## Not run
Place and route of the new product image, so the crossing bounds of the MAC
and the timing of the port stages are not known. The region budgets of
flow/regions.txt were not redrawn for the stages or the statistics.
