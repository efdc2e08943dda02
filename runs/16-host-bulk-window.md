# Host bulk window in place of pause frames

## Cause
The MAC paused the host whenever the bulk FIFO passed 1,120 words. An
802.3x pause stops every frame of the host, so while a slow card held the
bulk reader the host's trigger frames waited at the host, before the RGMII
pins from which the trigger bound of the specification (section 9.3) is
counted. The host congestion run (long suite) reproduces it with the
eth_regs.sv of commit eb142dd: 27 KB written to slot 3 in frames of five
256-byte writes, slot 3 returning each posted credit 20 us after its write,
and four triggers to slot 4 given to the host 100, 250, 400 and 550 us in.

    trigger 00003000 to slot 4 took 106652 ns, limit 5680 ns
    trigger 00003001 to slot 4 took 73257 ns, limit 5680 ns
    trigger 00003002 to slot 4 took 38382 ns, limit 5680 ns
    bulk FIFO peak 1430 of 2047 words, ... 14 pause frames sent, 7 and 7 received
    FAIL host congestion (4 errors)

The first trigger was held past the host's 100 us retry time and sent
twice.

## Fix
MAC_CONTROL[0] resets to 0, so the root sends no pause frame unless asked,
and the host keeps at most a window of bulk frames unacknowledged,
derived from the bulk FIFO's room (Root Card Interfaces, section
9.1, and Root Card Specification, section 9.6). The host model keeps the
window and the acknowledge-only rule and lets trigger frames pass the bulk
frames that the window holds.

| run | before (pause) | 8 KB FIFO, 6,144-byte window | 16 KB FIFO, 14,336-byte window |
|---|---|---|---|
| host congestion, triggers from the host (limit 5.68 us) | 106.7, 73.3, 38.4 and 5.3 us | 1.66 to 1.76 us | worst 1.757 us |
| host congestion, pause frames sent | 14 | 0 | 0 |
| host congestion, bulk FIFO peak | 1,430 words | 1,698 words, no frame dropped | 3,750 of 4,095 words, no frame dropped |
| host_rates short, payload into the root | 106.5 MB/s, wire 100% | 91.6 MB/s, wire 86.0% | 106.5 MB/s, wire 100%, window peak 9,104 bytes |
| host_rates short, payload out of the root | 84.9 MB/s, wire 98.1% | 84.9 MB/s, wire 98.1% | 84.9 MB/s, wire 98.1% |
| host_trigger short, worst pin to pin | not rerun | 1.249 us | 1.249 us |
| host port testbench, writes alone | not recorded | 117.9 MB/s into the root | not rerun |

The eth unit tests pass on seeds 1 and 7 (`make unit-eth`), and all 16
variants of its mutant list are caught, pause_sent_by_default among them
(`make unit-eth-mutants`). On the RTL before the change the unit test read
MAC_CONTROL as 3 after reset, and its trigger test saw 9 pause frames sent
beside the full bulk FIFO. host_records, host_resets, the host port
testbench and the card pair testbench pass.

## Window too small with the root sending
With the first window of 6,144 bytes (8 KB bulk FIFO) the short host rates
run failed its 95% check: with the root sending at line rate, an
acknowledge rides on the root's next frame behind up to 645 words of its
transmit store, the round trip reaches about 7,700 byte times, and line rate
needs a window of about 7.6 KB. The bulk FIFO was doubled to 16 KB (four
more EBR) and the window raised to 14,336 bytes, after which host_rates,
host_trigger, host_records, host_resets and host congestion pass together,
and the eth unit tests pass on seeds 1 and 7.

## Not run
The long host runs, peer_combined (long) and the host port testbench were
not rerun after the FIFO change. The product image has not been placed with
the larger FIFO; its EBR count grows by four.
