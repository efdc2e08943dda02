# Bring-up image after the lane unit's boundary and request fixes

## Run
The lane unit's core side changed twice (a due set gates the link layer's
VC0 choice and waits behind a pending TLP; an AOS request with a zero mask
is discarded), and the bring-up image carries the lane unit, so it was
synthesized, placed, routed, checked and packed again on the committed seed:
`IMAGE=bringup make timing-check pack SEED=1` on the RTL of commit b3b774a
(nextpnr-ecp5 `--placer heap --router router1`, 285 s), then
scripts/check_timing.py and ecppack.

## Result
Every clock meets its constraint, the timing check passed, and the
bitstream packs with the edge-clock bridge's mode bit.

| clock | target MHz | before (CI of b73f246) | after |
|---|---|---|---|
| core_clk | 72 | 85.09 | 92.19 |
| gear_clk, banks 2 and 3 | 120 | 130.57 | 133.16 |
| gear_clk, banks 6 and 7 | 120 | 135.39 | 136.44 |
| eth_rx_clk, eth_tx_clk | 125 | | 255.23, 251.70 |
| hold margin, worst | | 0.243 ns | 0.243 ns |
| logic cells (TRELLIS_COMB) | | 17,720 | 17,812 |
| flip-flops | | | 16,757 |

    core_clk       $glbnet$core_clk                            72.00    72.00    92.19  ok
    gear_clk_right $glbnet$gear_clk[0]                        120.00   120.02   133.16  ok
    gear_clk_left  $glbnet$gear_clk[2]                        120.00   120.02   136.44  ok
    ref_clk        gear_clk_right     6.78     6.22     8.33  ok   reset assertion, edge-clock start-up
    timing check passed
    pack: bitstream holds the edge-clock bridge mode

The worst hold margin stays at the receive clock inputs' I/O logic (0.243
ns). Only seed 1 was run.
