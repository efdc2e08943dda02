#!/usr/bin/env python3
# ============================================================================
# mutants.py : broken copies of the MAC that the unit tests must fail
# ============================================================================
"""Copy the MAC sources, break one thing, and check that the tests catch it.

Each variant replaces one piece of text that must occur exactly once in its
file. A variant passes when its copy builds and at least one of the tests
named for it fails. A variant whose text is not found, or whose copy does not
build, fails the run, so a stale list is never a silent pass.
"""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]

VARIANTS = [
    # name, file, original, broken, tests expected to catch it
    ("fcs_not_checked", "eth_rx_frame.sv",
     "else if (!crc_good)", "else if (1'b0)",
     ["errors"]),
    ("address_not_checked", "eth_rx_frame.sv",
     "else if (!address_ours || control_frame)", "else if (control_frame)",
     ["errors"]),
    ("runt_taken", "eth_rx_frame.sv",
     "else if (count[10:6] == '0)", "else if (count[10:5] == '0)",
     ["errors"]),
    ("trigger_not_steered", "eth_rx_frame.sv",
     "trigger_kind       <= host_type && rx_byte == TRIGGER_KIND;",
     "trigger_kind       <= 1'b0;",
     ["trigger", "sweep"]),
    ("no_start_discard", "eth_rx_frame.sv",
     "fifo_start  <= frame_start                 ? 2'b11", "fifo_start  <= frame_start                 ? 2'b00",
     ["rx_reset", "sweep"]),
    ("no_padding", "eth_tx_frame.sv",
     "state[PAD]      <= (state[DATA] && data_done && !pad_count[6])",
     "state[PAD]      <= 1'b0 && (state[DATA] && data_done && !pad_count[6])",
     ["sweep"]),
    ("fcs_not_inverted", "eth_tx_frame.sv",
     "tx_byte <= ~crc[7:0];", "tx_byte <= crc[7:0];",
     ["sweep", "errors"]),
    ("short_gap", "eth_tx_frame.sv",
     "localparam int GAP_BYTES = 12;", "localparam int GAP_BYTES = 8;",
     ["sweep"]),
    ("pause_ignored", "eth_tx_frame.sv",
     "if (pause_received)                           paused_quanta",
     "if (1'b0)                                     paused_quanta",
     ["pause_rx"]),
    ("pause_never_sent", "eth_tx_frame.sv",
     "send_xoff   <= !pause_start && pause_send_enable", "send_xoff   <= 1'b0 && pause_send_enable",
     ["pause_tx"]),
    ("tx_tail_not_skipped", "eth_mac_core.sv",
     "else if (!push_run && (pushing || (store_take && !store_word[34]))) skipping <= 1'b1;", "",
     ["tx_reset", "tx_burst"]),
    ("skip_clear_late", "eth_mac_core.sv",
     "if (store_take && store_word[34])                                   skipping <= 1'b0;\n"
     "      else if (!push_run && (pushing || (store_take && !store_word[34]))) skipping <= 1'b1;",
     "if (!push_run && (pushing || (store_take && !store_word[34]))) skipping <= 1'b1;\n"
     "      else if (store_take && store_word[34])                        skipping <= 1'b0;",
     ["tx_burst"]),
    ("tx_port_open_in_reset", "eth_mac_core.sv",
     "tx_rest == 2'd0 && tx_running_core", "tx_rest == 2'd0",
     ["tx_reset"]),
    ("pause_sent_by_default", "eth_regs.sv",
     "mac_enable_send     <= 1'b0;", "mac_enable_send     <= 1'b1;",
     ["trigger"]),
    ("event_slot_off_by_one", "eth_regs.sv",
     "pending_slot[source] <= event_slot[source] - 4'd1;", "pending_slot[source] <= event_slot[source];",
     ["errors", "sweep"]),
    ("settings_not_held", "eth_settings_sync.sv",
     "if (idle) hold <= src_data;", "hold <= src_data;",
     ["mdio"]),
    ("mdio_sampled_early", "eth_mdio.sv",
     "if (busy && started && reading && divider == 5'd0 && bit_index >= 6'd48)",
     "if (busy && started && reading && divider == 5'd16 && bit_index >= 6'd48)",
     ["mdio"]),
]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "eth" / "mutants")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args(argv)

    common = ["rtl/common/sync_bit.sv", "rtl/common/cdc_reset_side.sv",
              "rtl/common/cdc_reset_join.sv", "rtl/common/cdc_handshake.sv",
              "rtl/common/async_fifo_body.sv"]
    prims = ["sim/prims/DELAYF.sv", "sim/prims/IDDRX1F.sv", "sim/prims/ODDRX1F.sv"]
    sources = [line.strip() for line in (ROOT / "rtl/eth/eth.f").read_text().splitlines()
               if line.strip() and not line.startswith("//")]
    flags = ["--binary", "--timing", "--assert", "-j", "2", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style"]

    variants = [v for v in VARIANTS if not args.only or v[0] in args.only]
    failures = []
    for name, file_name, original, broken, tests in variants:
        work = args.work / name
        shutil.rmtree(work, ignore_errors=True)
        (work / "rtl").mkdir(parents=True)
        copies = []
        for source in sources:
            copy = work / "rtl" / Path(source).name
            shutil.copy(ROOT / source, copy)
            copies.append(str(copy))
        target = work / "rtl" / file_name
        text = target.read_text()
        if text.count(original) != 1:
            failures.append(f"{name}: text found {text.count(original)} times in {file_name}")
            print(f"FAIL {name}: text not found once")
            continue
        target.write_text(text.replace(original, broken))

        build = subprocess.run(
            ["verilator", *flags, "--top-module", "tb_eth_mac", "-Mdir", str(work / "obj"),
             *[str(ROOT / p) for p in prims + common], *copies,
             str(ROOT / "tb/top/host_frame_pkg.sv"), str(ROOT / "tb/top/mdio_phy_model.sv"),
             str(HERE / "tb_eth_mac.sv")],
            cwd=ROOT, capture_output=True, text=True)
        if build.returncode != 0:
            failures.append(f"{name}: copy does not build")
            print(f"FAIL {name}: copy does not build")
            print(build.stderr[-2000:])
            continue

        caught = []
        for test in tests:
            try:
                run = subprocess.run([str(work / "obj" / "Vtb_eth_mac"), f"+test={test}"],
                                     capture_output=True, text=True, timeout=600)
                passed = run.returncode == 0 and f"PASS tb_eth_mac {test}\n" in run.stdout
            except subprocess.TimeoutExpired:
                passed = False
            if not passed:
                caught.append(test)
        if caught:
            print(f"caught {name}: {' '.join(caught)}")
        else:
            failures.append(f"{name}: escaped {' '.join(tests)}")
            print(f"FAIL {name}: escaped {' '.join(tests)}")

    print(f"{len(variants) - len(failures)} of {len(variants)} variants caught")
    if failures:
        sys.exit("error: " + "; ".join(failures))


if __name__ == "__main__":
    main()
