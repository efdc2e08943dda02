====================
Clock and Reset Plan
====================

One PLL at the upper-left corner, fed by the 25 MHz reference on ball A2,
gives the link clocks. Its 240 MHz output is the edge clock of the four link
banks, reaching banks 2 and 3 through the left edge-clock bridge, a CLKDIVF on
each side divides it to the 120 MHz gearbox clock, and its 72 MHz output is
the core clock. Because all three come from one VCO, the gear
and core clocks of a link are frequency-locked, and the lane FIFOs between them
never run dry or over once primed. A second PLL gives the 125 MHz RGMII
transmit clock. The PHY's receive clock enters on its own clock pin, and JTAG
runs on the TAP clock.


1 Clocks
========

The clocks of the design are listed in the next table. The out-of-context
target is the frequency at which each unit is closed on its own, a third above
its use.

===========  =========  ==========================================  ==============
Clock        Frequency  Source                                      Out of context
===========  =========  ==========================================  ==============
ref_clk      25 MHz     oscillator on A2 (ULC_GPLL1T_IN, bank 0)    33 MHz
eclk_bN      240 MHz    link PLL CLKOP through ECLKSYNCB or bridge  I/O logic only
gear_clk_bN  120 MHz    CLKDIVF of the banks' edge clock            160 MHz
core_clk     72 MHz     link PLL CLKOS                              96 MHz
eth_tx_clk   125 MHz    Ethernet PLL CLKOP                          167 MHz
eth_rx_clk   125 MHz    PHY RXC on D13 (PCLKT1_0, bank 1)           167 MHz
jtag_tck     25 MHz     JTAGG, at most                              33 MHz
===========  =========  ==========================================  ==============

N is a link bank, 2, 3, 6 or 7.

The two gearbox clocks come from one VCO, so they have the same frequency and
a phase offset set by the bridge's delay, which no tool reports. Each is
therefore still a domain of its own toward core_clk, and no path runs between
them. The flash clock is a core_clk register
driven out through USRMCLK, so the flash controller has no domain of its own.


2 PLLs
======

Both PLLs take ref_clk on CLKI and feed back from CLKOP, so the VCO runs at
the reference divided by CLKI_DIV and multiplied by CLKFB_DIV and CLKOP_DIV.
The settings set in the clock ring RTL are given in the next table, quoted
from scripts/budget.py, which reads them from the RTL and checks the ranges.

.. budget: pll

========  ======  ========  =========  =======  =======  =======  ===
PLL       Output  CLKI_DIV  CLKFB_DIV  Divider  PFD MHz  VCO MHz  MHz
========  ======  ========  =========  =======  =======  =======  ===
link      CLKOP   5         48         3        5        720      240
link      CLKOS   5         48         10       5        720      72
Ethernet  CLKOP   1         5          5        25       625      125
========  ======  ========  =========  =======  =======  =======  ===

For the link PLL, 25 MHz / 5 = 5 MHz at the phase detector, and
5 MHz x 48 x 3 = 720 MHz at the VCO, which CLKOP divides by 3 to 240 MHz and
CLKOS by 10 to 72 MHz. For the Ethernet PLL, 25 MHz / 1 x 5 x 5 = 625 MHz, and
CLKOP divides it by 5 to 125 MHz. Each CPHASE is its divider less one, so no
output is shifted. The FREQUENCY_PIN attributes give nextpnr the input and
output frequencies from which it derives the constraints of every clock that
the PLLs drive.

The next table gives the ranges that the settings must meet. They are taken
from the ECP5 and ECP5-5G Family Data Sheet, section sysCLOCK PLL Timing.

===================  ==========  ==========  =============
Figure               Minimum     Maximum     Link, Ethernet
===================  ==========  ==========  =============
Input frequency      8 MHz       400 MHz     25, 25
Phase detector       3.125 MHz   400 MHz     5, 25
VCO                  400 MHz     800 MHz     720, 625
Output frequency     3.125 MHz   400 MHz     240 and 72, 125
===================  ==========  ==========  =============

Both PLLs are held in reset for the first half of the power-on count, and
their LOCK outputs are synchronized into ref_clk.


3 Edge Clocks and Dividers
==========================

Each side has one CLKDIVF for each edge-clock index, so banks 6 and 7 share
one edge clock and one divider, and so do banks 2 and 3. The clock ring
therefore drives two edge clocks, each feeding two banks, as listed in the
next table.

=====  =========================================  ===========  ==========
Banks  Edge clock                                 Divider      Gear clock
=====  =========================================  ===========  ==========
6, 7   CLKOP through one ECLKSYNCB, edge clock 0  one CLKDIVF  gear_left
       of bank 7 and the neighbour edge clock
       of bank 6
2, 3   CLKOP through the left ECLKBRIDGECS        one CLKDIVF  gear_right
       (CLK0, SEL low) and its ECLKSYNC, edge
       clock 1 of both
=====  =========================================  ===========  ==========

The right-side edge-clock inputs take only the right-side PLLs, their own PCLK
pins, fabric or the bridge. The bridge's ECLKSYNC (BRGECLKSYNC1) drives the
bridge net that runs to edge clock 1 of both right banks, so one PLL serves
all four banks on dedicated wiring. The bridge's CLK1 input is left open,
because nextpnr routes every bridge input on edge-clock wiring and a constant
has no such route.

nextpnr 0.11.1 routes the bridge but never writes its mode bit
(``ECLKBRIDGECS1.MODE ECLKBRIDGECS`` in tile CIB_R46C2:ECLK_L), because it sets
modes only on cells with a STOP input. ``make pack`` therefore adds that line
to nextpnr's textual configuration, after the line that enables the bridge's
ECLKSYNC, before ecppack runs. It then unpacks the bitstream with ecpunpack
and fails unless both settings are present. Planted fault F004 turns the
edit into a plain copy, and the check catches it. Whether the bridge passes a
clock on a device has not been measured.

gear_clk_b6 and gear_clk_b7 are one clock, and so are gear_clk_b2 and
gear_clk_b3, each bank keeping its own reset. Links 1 and 2 in bank 6 and
link 0 in bank 7 share one gearbox clock, and links 3 and 4 share the other.

Each CLKDIVF has DIV "2.0" and ALIGNWD tied low. Its output is the SCLK of
every IDDRX2F and ODDRX2F of its banks and the clock of their gear logic. After
start-up no ECLKSYNCB or CLKDIVF is stopped or reset again, except by a loss of
lock, because every gearbox clock serves more than one link and a retrain
touches one link only.

nextpnr must route every edge clock on dedicated edge-clock wiring and report
no edge clock through fabric. scripts/check_timing.py traces every edge-clock
pin of the routed design back to its source and found all 48 on dedicated
routing on four seeds (run record 05), and all 49 with the bridge on seed 1 of
the image without transaction layers (run record 09).


4 Start-Up Sequence
===================

The start-up runs in ref_clk and is given in the next table. It stops the edge
clocks and resets the dividers, releases the dividers while the edge clocks
are stopped, and then restarts the edge clocks. One STOP signal drives the left
ECLKSYNCB and the bridge's ECLKSYNC, so both sides restart on the same PLL
edge. Every CLKDIVF thereby starts on the same edge-clock phase, which X2
gearing needs for its word alignment. The reset unit test
(tb/unit/clock/tb_reset_ctrl.sv) checks that no edge clock runs before the
dividers are released, that both sides restart on one edge and stay in phase,
and that every domain reset leaves both edge clocks running.

====  ===================================================  ===================
Step  Action                                               Time
====  ===================================================  ===================
1     configuration done, power-on count starts            0
2     PLL reset released                                   512 ref_clk cycles
3     ref_rst_n released                                   1024 ref_clk cycles
4     link PLL lock seen in ref_clk (two flops)            lock + 2 cycles
5     both ECLKSYNC stopped and CLKDIVF in reset, settle   64 cycles
6     CLKDIVF reset released, ECLKSYNC still stopped       8 cycles
7     STOP of both ECLKSYNC released                       8 cycles
8     edge clocks started, gear resets may release         2 gear_clk cycles
====  ===================================================  ===================

At 25 MHz the power-on count takes 41 us and steps 5 to 7 take 3.2 us after
lock. A loss of lock returns the sequence to step 5, which stops the edge
clocks, resets the dividers and holds the core and every gear domain in reset
until lock returns. STATUS bit 2 of the global registers shows that the edge
clocks are started.


5 Resets
========

Every domain has its own active-low reset, named after the domain, which is
asserted asynchronously and released on two edges of the domain's own clock.
One flop in ref_clk drives each reset, so two causes that change on one edge
cannot glitch it. The causes are given in the next table.

============  ===========  ============================================================
Reset         Clock        Held while
============  ===========  ============================================================
ref_rst_n     ref_clk      the power-on count runs
core_rst_n    core_clk     ref_rst_n, link PLL not locked, DOMAIN_RESET[0] request
gear_rst_n    gear_clk_bN  ref_rst_n, link PLL not locked, edge clocks not started,
                           DOMAIN_RESET[1] to [4] request for banks 2, 3, 6 and 7
eth_rx_rst_n  eth_rx_clk   ref_rst_n, DOMAIN_RESET[5] request
eth_tx_rst_n  eth_tx_clk   ref_rst_n, Ethernet PLL not locked, DOMAIN_RESET[6] request
jtag_rst_n    jtag_tck     JRSTN from the TAP, ref_rst_n
============  ===========  ============================================================

Each lane unit side, each transaction layer and each clock monitor releases
its own copy of its domain reset on two more edges of the domain's clock, so
that the long net from the one driving flop reaches a few flops per block and
the release paths inside a block stay short. Synthesis is kept from merging
these copies, and the synchronizers, by a keep attribute.

The MAC's two framers are reset synchronously instead. Each samples its
domain's reset copy and a core reset copy through two flops without a reset
of their own, which start in reset at configuration, and the frame FIFOs, the
event registers and the transmit crossing, which sample the framers on the
same clock and are held only by the core reset, then never see a framer
output change between edges (Root Card Specification, section 9.6). The
reset path check (scripts/check_resets.py, run by make test) fails on any
flop that eth_rx_rst_n or eth_tx_rst_n resets asynchronously and that feeds
a flop or RAM write on the same clock outside that reset.

A DOMAIN_RESET write in core_clk crosses into ref_clk by a handshake and holds
each requested reset for 8 ref_clk cycles (320 ns). The crossing runs into
ref_clk, which no request resets, so a request to reset the core domain itself
still completes. eth_rx_rst_n is released only while the PHY drives RXC.

Every crossing between two domains has a joint reset. A reset on either side
is carried to the other as a request held until it is acknowledged, so a
reset pulse of any width is seen. Each side stops on an edge of its own clock,
clears the state that crosses once the other side has stopped sampling it,
and runs again after both sides have returned. While a crossing is stopped its
FIFO reads empty and full and its handshake accepts nothing. What a reset of
one domain does at the ports is given in the Root Card Specification, section
7. The four symbol FIFOs of a link sit between the same two resets and share
one joint reset.

async_fifo shows its oldest word on rd_data while rd_empty is low, and rd_en
removes it. async_fifo_body, which takes its joint reset from outside, behaves
the same. wr_level and rd_level are the words held as that side sees them,
its own changes up to two of its cycles late and the other side's up to five.


6 Clock Crossings
=================

Every clock crossing is listed in the next table. nextpnr times each clock on
its own and has no false-path constraint, so each crossing is bounded by its
worst routed path between the two clocks, which must be shorter than the
capture clock's period. The routed figures are the worst path of each pair of clocks on seed 1 of run
record 05, so one figure can bound several crossings of that pair.

.. list-table::
   :header-rows: 1
   :widths: 30 42 12 16

   * - Crossing
     - Mechanism
     - Limit
     - Routed worst
   * - gear_clk_bN to core_clk, receive symbols
     - asynchronous FIFO of 8, Gray pointers through two flops
     - 13.9 ns
     - 2.64 ns
   * - core_clk to gear_clk_bN, transmit columns
     - asynchronous FIFO of 8, Gray pointers through two flops
     - 8.33 ns
     - 1.63 ns
   * - core_clk to gear_clk_bN, receive mode
     - toggle handshake, sent again after every acknowledge
     - 8.33 ns
     - 1.63 ns
   * - gear_clk_bN to core_clk, pair status and counts
     - toggle handshake of a status snapshot
     - 13.9 ns
     - 2.64 ns
   * - gear_clk_bN to core_clk, eye maps
     - held still while a frozen snapshot is in flight, sampled on its arrival
     - 13.9 ns
     - 2.64 ns
   * - gear_clk_bN to core_clk, gear reset level
     - two-flop synchronizer
     - 13.9 ns
     - 2.64 ns
   * - gear_clk_bN and core_clk, joint resets
     - request and acknowledge, two flops each way
     - 8.33 ns
     - 2.64 / 1.63 ns
   * - ref_clk to every clock, monitor window
     - two-flop synchronizer of a toggle
     - 8.33 ns
     - 7.08 ns
   * - every clock to core_clk, clock counts
     - toggle handshake of a 24-bit count
     - 13.9 ns
     - 2.64 ns
   * - core_clk to ref_clk, domain reset requests
     - toggle handshake
     - 40 ns
     - 1.65 ns
   * - ref_clk to every domain, reset release
     - asynchronous assert, release through two flops
     - 8.33 ns
     - 7.08 ns
   * - PLL LOCK to ref_clk
     - two-flop synchronizer
     - 40 ns
     - not timed (LOCK is an asynchronous PLL output)
   * - ref_clk to core_clk, lock and start status
     - two-flop synchronizer
     - 13.9 ns
     - 2.00 ns
   * - jtag_tck and core_clk, register access
     - toggle handshakes, request of 47 bits and response of 46 bits
     - 13.9 ns, 40 ns
     - 1.90 / 2.11 ns
   * - slot sideband and PHY interrupt to core_clk
     - two-flop synchronizers
     - 13.9 ns
     - see runs/
   * - eth_rx_clk to core_clk
     - asynchronous frame FIFO with commit and discard
     - 13.9 ns
     - product
   * - core_clk to eth_tx_clk
     - asynchronous frame FIFO
     - 8.0 ns
     - product
   * - eth_rx_clk to core_clk and core_clk to eth_rx_clk, frame FIFO pointers
     - Gray pointers through two flops each way
     - 13.9 ns, 8.0 ns
     - product
   * - eth_tx_clk to core_clk, transmit crossing pointers
     - Gray pointers through two flops
     - 13.9 ns
     - product
   * - core_clk to eth_rx_clk and eth_tx_clk, MAC settings
     - request and acknowledge repeated without pause, word held still in flight
     - 8.0 ns
     - product
   * - eth_rx_clk and eth_tx_clk to core_clk, frame events
     - toggle handshakes of 4 bits
     - 13.9 ns
     - product
   * - eth_rx_clk to eth_tx_clk, received pause quanta
     - toggle handshake of 16 bits (u_pause_crossing), word held still in flight
     - 8.0 ns
     - product
   * - eth_tx_clk to eth_rx_clk, return of the pause quanta handshake
     - acknowledge toggle through two flops
     - 8.0 ns
     - product
   * - eth_rx_clk and eth_tx_clk, joint reset of the pause quanta handshake
     - request and acknowledge, two flops each way
     - 8.0 ns
     - product
   * - eth_rx_clk to eth_tx_clk and core_clk, bulk FIFO pause level
     - two-flop synchronizers
     - 8.0 ns, 13.9 ns
     - product
   * - core_clk to eth_tx_clk and eth_rx_clk, core reset copies
     - two-flop synchronizers
     - 8.0 ns
     - product
   * - eth_rx_clk and eth_tx_clk to core_clk, framer running
     - two-flop synchronizers
     - 13.9 ns
     - product

The crossings marked product exist only in the product image, whose MAC
runs on eth_rx_clk and eth_tx_clk, and they have no routed figure yet,
because the bring-up image of run record 05 has no MAC. The MAC takes its
halves' resets from eth_rx_rst_n and eth_tx_rst_n, and every other shared
unit (crossbar, host bridge, register arbiter, flash controller and
statistics) runs on core_clk and core_rst_n.

The edge clock and the gearbox clock of a bank meet only inside IDDRX2F and
ODDRX2F, where their phase is fixed by the start-up sequence, so they form no
crossing in the fabric. Every two-flop synchronizer has nothing between its
flops.
