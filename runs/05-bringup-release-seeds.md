# Bring-up image on four seeds

## Run
`make timing-check-all` on the RTL of commit 735520b (the tree of commit
72abf7f): yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 `--85k --package
CABGA554 --speed 7 --placer heap` with constraints/rootcard.lpf on the
committed seed 1 and seeds 11, 23 and 37 side by side, then
scripts/check_timing.py on each. `make pack` packed seed 1's configuration
with ecppack.

Utilization is the same on every seed: 22,977 of 83,640 logic cells (27%),
17,652 flip-flops (21%), no EBR, 3 of 4 PLLs, 40 I/O logic cells, 2 ECLKSYNCB
and 2 CLKDIVF. Each seed took 7 to 9 minutes.

## Result
Achieved MHz per clock. Every clock meets its constraint on all four seeds,
and check_timing.py passed on all four.

| clock | target | seed 1 | seed 11 | seed 23 | seed 37 |
|---|---|---|---|---|---|
| core_clk | 72 | 104.49 | 102.00 | 98.39 | 102.55 |
| gear_clk, banks 2 and 3 | 120 | 127.06 | 136.07 | 125.93 | 130.38 |
| gear_clk, banks 6 and 7 | 120 | 124.52 | 122.28 | 123.81 | 130.06 |
| eth_rx_clk | 125 | 249.00 | 259.81 | 258.53 | 250.38 |
| eth_tx_clk | 125 | 257.20 | 248.57 | 255.17 | 251.13 |
| jtck | 25 | 249.94 | 230.95 | 228.26 | 246.18 |
| ref_clk | 25 | 189.32 | 214.09 | 186.15 | 196.46 |

nextpnr reported no hold violation. The checker's hold margin (earliest
arrival less the largest hold time of the speed-7 database, a bound only on
the global network) was at least 0.158 ns on every seed, at the gear_clk
input of an ODDRX2F:

    posedge $glbnet$gear_clk[2]   global  0.515  0.357  0.158  link_tx_data[6]$tr_io$IOL.TXDATA1

All 48 edge-clock pins traced to dedicated routing, with no fabric wire.
Worst routed clock crossings of seed 1 against the capture period:

    from       to              path ns  route ns  period
    gear_clk_right core_clk       2.53      1.86   13.89
    gear_clk_left  core_clk       2.64      1.98   13.89
    core_clk   gear_clk_left      1.63      0.96    8.33
    ref_clk    gear_clk_right     7.08      6.52    8.33   reset assertion, start-up
    jtag_tck   core_clk           1.90      1.23   13.89

The placement picture of seed 1, since replaced by the picture of run 06,
showed links 3 and 4, whose pins are on the right side, still placed in the
middle of the die. The margin on the
left gear clock is 1.9% on seed 11, the smallest of the four.

## Not checked
Timing of the edge clock against the gearbox clock inside the I/O cells,
I/O timing against the board, and hold between related clocks, which nextpnr
does not analyse.
