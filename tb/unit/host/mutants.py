#!/usr/bin/env python3
# ============================================================================
# mutants.py : broken copies of the host units that the benches must fail
# ============================================================================
"""Copy rtl/host, break one thing, and check that its bench catches it.

Each variant replaces one piece of text that must occur exactly once in its
file. A variant passes when its copy builds and the bench named for it ends
without its PASS line. A variant whose text is not found, or whose copy does
not build, fails, so a stale list is never a silent pass.
"""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]

FLAGS = ["--binary", "--timing", "--assert", "-j", "2", "--timescale", "1ns/1ps", "-Wall",
         "-Wno-UNUSEDSIGNAL", "-Wno-PROCASSINIT", "-Wno-TIMESCALEMOD", "-Wno-BLKSEQ",
         "-Wno-INITIALDLY", "-Wno-SYNCASYNCNET"]

VARIANTS = [
    # name, file, original, broken, bench
    ("sequence_ignored", "host_rx.sv",
     "if (frame_sequence != expect_bulk) begin", "if (1'b0) begin",
     "tb_host"),
    ("trigger_behind_bulk", "host_trigger_rx.sv",
     "end else if (fifo_valid) begin", "end else if (fifo_valid && !bulk_busy) begin",
     "tb_host"),
    ("vc1_place_not_held", "host_trigger_rx.sv",
     "end else if (!vc1_held && src_ready && !src_valid) begin",
     "end else if (src_ready && !src_valid) begin",
     "tb_host"),
    ("no_acknowledge_after_discard", "host_trigger_rx.sv",
     "              frame_seen <= 1'b1;\n              if (frame_sequence != expect_trigger) begin",
     "              if (frame_sequence != expect_trigger) begin",
     "tb_host"),
    ("acknowledge_timer_short", "host_bridge.sv",
     "parameter int ACK_CYCLES     = 1_440", "parameter int ACK_CYCLES     = 1_000",
     "tb_host"),
    ("timeout_early", "host_reads.sv",
     "(TIMEOUT_CYCLES + 255) / 256 + 1", "(TIMEOUT_CYCLES + 255) / 256 - 1",
     "tb_host"),
    ("completion_never_retires", "host_tx.sv",
     "retire      <= cpl_final || cpl_error;", "retire      <= cpl_error;",
     "tb_host"),
    ("late_completion_taken", "host_reads.sv",
     "        lookup_hit      |= !expired[place];", "        lookup_hit      |= 1'b1;",
     "tb_host"),
    ("timed_out_never_freed", "host_tx.sv",
     "retire                   <= lookup_expired && (cpl_final || cpl_error);",
     "retire                   <= 1'b0;",
     "tb_host"),
    ("held_tag_not_passed", "host_reads.sv",
     "assign next_tag_held = held[scan] && read_tag[scan] == next_tag;", "assign next_tag_held = 1'b0;",
     "tb_host"),
    ("no_fallback", "host_reads.sv",
     "if (check_live && expired[check_place] && check_release) held[check_place] <= 1'b0;", ";",
     "tb_host"),
    ("timed_out_places_unlimited", "host_reads.sv",
     " || expired_count >= COUNT_BITS'(EXPIRED) ||", " ||",
     "tb_host"),
    ("start_read_ahead_stale", "host_reads.sv",
     "scan_start    <= (issue && free_index == scan_next) ? now : start[scan_next];",
     "scan_start    <= start[scan_next];",
     "tb_host"),
    ("full_misses_timeout", "host_reads.sv",
     " || next_tag_held || expire_now;", " || next_tag_held;",
     "tb_host"),
    ("mrd_carries_host_tag", "host_rx.sv",
     "record_memory_read ? read_request_tag : record_tag", "record_tag",
     "tb_host"),
    ("malformed_rest_executed", "host_rx.sv",
     "    words_left      <= '0;\n    state           <= EMIT;\n  endtask",
     "    state           <= EMIT;\n  endtask",
     "tb_host"),
    ("arbiter_fixed_priority", "reg_arbiter.sv",
     "pick = last_owner ? 1'b0 : 1'b1;", "pick = 1'b0;",
     "tb_host"),
    ("golden_boundary_inclusive", "flash_ctrl.sv",
     "assign protected_target = address < GOLDEN_END;",
     "assign protected_target = address <= GOLDEN_END;",
     "tb_flash"),
    ("golden_not_refused", "flash_ctrl.sv",
     "(reg_wdata[2:0] == OP_ERASE || reg_wdata[2:0] == OP_PROGRAM) && protected_target",
     "1'b0",
     "tb_flash"),
    ("miso_on_falling_edge", "flash_ctrl.sv",
     "          if (phase == 2'd1) begin\n            flash_clock <= 1'b1;\n            in_shift    <= {in_shift[6:0], flash_miso};",
     "          if (phase == 2'd1) flash_clock <= 1'b1;\n          if (phase == 2'd3) begin\n            in_shift    <= {in_shift[6:0], flash_miso};",
     "tb_flash"),
    ("stats_clear_keeps_pending", "link_stats.sv",
     "        pending <= '0;\n        scan    <= '0;", "        scan    <= '0;",
     "tb_stats"),
    ("stats_narrow_everywhere", "link_stats.sv",
     "WIDE   = 4'b1011", "WIDE   = 4'b0001",
     "tb_stats"),
]

# The trigger reader has no view of the bulk reader, so the variant that
# makes it wait for one needs the signal added to its copy.
EXTRA = {
    "trigger_behind_bulk": [
        ("host_trigger_rx.sv", "  input  logic                 fifo_valid,",
         "  input  logic                 fifo_valid,\n  input  logic                 bulk_busy,"),
        ("host_bridge.sv", "    .fifo_valid        (trig_rx_valid),",
         "    .fifo_valid        (trig_rx_valid),\n    .bulk_busy         (u_rx.state != 0),"),
    ],
}


def replace_once(path, original, broken):
    text = path.read_text()
    if text.count(original) != 1:
        return False
    path.write_text(text.replace(original, broken))
    return True


def run_variant(name, file, original, broken, bench, work):
    folder = work / name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "rtl").mkdir(parents=True)
    sources = [line.strip() for line in (ROOT / "rtl/host/host.f").read_text().splitlines() if line.strip()]
    for source in sources:
        shutil.copy(ROOT / source, folder / "rtl")
    if not replace_once(folder / "rtl" / file, original, broken):
        return f"text not found once in {file}"
    for extra_file, extra_original, extra_broken in EXTRA.get(name, []):
        if not replace_once(folder / "rtl" / extra_file, extra_original, extra_broken):
            return f"extra text not found once in {extra_file}"
    files = [str(ROOT / "sim/prims/USRMCLK.sv")] + [str(folder / "rtl" / Path(s).name) for s in sources]
    files.append(str(HERE / f"{bench}.sv"))
    build = subprocess.run(["verilator", *FLAGS, "--top-module", bench, "-Mdir", str(folder / "obj"), *files],
                           capture_output=True, text=True)
    if build.returncode != 0:
        (folder / "build.log").write_text(build.stdout + build.stderr)
        return "copy does not build"
    try:
        result = subprocess.run([str(folder / "obj" / f"V{bench}"), "+seed=1"], capture_output=True,
                                text=True, timeout=600)
        output = result.stdout
    except subprocess.TimeoutExpired:
        output = "time-out"
    (folder / "run.log").write_text(output)
    if any(line.startswith("PASS") for line in output.splitlines()):
        return "escaped"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build/unit-host/mutants"))
    parser.add_argument("--only", action="append", help="run this variant only")
    args = parser.parse_args()

    work = Path(args.work)
    failures = 0
    for name, file, original, broken, bench in VARIANTS:
        if args.only and name not in args.only:
            continue
        problem = run_variant(name, file, original, broken, bench, work)
        print(f"{name:<32} {bench:<9} {'caught' if problem is None else problem}")
        if problem is not None:
            failures += 1
    if failures:
        sys.exit(f"error: {failures} variants not caught")


if __name__ == "__main__":
    main()
