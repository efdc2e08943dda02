# Four seeds with the heap placer and the reworked lane unit

## Run
The working tree with the register slices and an intermediate state of the
lane unit rework (registered FIFO reads, narrower status paths), yosys
`synth_ecp5 -nowidelut` (17,413 LUT4, 1,608 CCU2C, 190 DPR16X4, 17,652 FF),
then nextpnr-ecp5 `--placer heap` on seeds 1 to 4 side by side.

The flow had been measured on both placers. On the bring-up image the heap
placer gave core_clk 81.2 and 83.6 MHz against 73.0 and 67.9 MHz with the
static placer on seeds 1 and 2, at about the same run time and 2 to 3 % more
wire, so the flow uses the heap placer.

## Result
Achieved MHz per clock (all constraints met unless marked):

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 72 | 103.07 | 98.78 | 100.67 | 101.54 |
| gear_clk, banks 2 and 3 | 120 | 134.83 | 136.48 | 134.28 | 136.35 |
| gear_clk, banks 6 and 7 | 120 | 127.60 | 130.24 | 134.73 | 116.27 FAIL |
| eth_tx_clk | 125 | 242.42 | 259.81 | 257.67 | 248.88 |
| eth_rx_clk | 125 | 252.40 | 253.04 | 261.37 | 258.87 |
| jtck | 25 | 259.20 | 238.10 | 267.81 | 229.25 |
| ref_clk | 25 | 168.66 | 225.12 | 179.89 | 183.08 |

No hold violation was reported on any seed. Seed 4's worst gear_clk path ran
from a bank's gear reset synchronizer across the die to a clock monitor's
synchronizer reset (1.02 ns logic, 7.58 ns routing). The placement picture
of seed 1 (since replaced by the picture of run 06) showed the cause: links
3 and 4, whose pins are on the right side, are placed in the middle of the
die.
