#!/usr/bin/env python3
# ============================================================================
# mutants.py : broken copies of the gear-side RTL that tests must fail
# ============================================================================
"""Build each broken variant of the gear-side lane unit and run the test that
must catch it. A variant whose text is not found exactly once, which does not
build, or which passes its test makes this script fail.

Usage: mutants.py BUILD_DIR [NAME ...]
"""

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
GEAR = ROOT / "rtl" / "lane" / "gear"
COMMON = sorted((ROOT / "rtl" / "common").glob("*.sv"))
PRIMS = ROOT / "sim" / "prims" / "files.f"
TESTS = ROOT / "tb" / "unit" / "gear"

VERILATOR = ["verilator", "--binary", "--timing", "--assert", "-j", "2",
             "--timescale", "1ps/1ps", "-Wno-fatal"]

TRACK = ["+test=track", "+seed=1", "+jitter_ps=20"]
RESETS = ["+test=resets", "+seed=1", "+jitter_ps=20"]
DUTY = ["+test=duty", "+seed=1", "+ecp5_iddr_setup_ps=20",
        "+ecp5_iddr_hold_ps=20", "+jitter_ps=10"]

# name: (file, original text, broken text, testbench, arguments, message)
MUTANTS = {
    "centre_farthest": (
        "eye_finder.sv",
        "assign better = !held.found || !beyond;",
        "assign better = !held.found || beyond;",
        "tb_lane_gear", TRACK, "the eye nearest 64 is at"),
    "align_no_slip": (
        "pair_ctrl.sv",
        "align_slip[lane] <= slip;",
        "align_slip[lane] <= 1'b0;",
        "tb_lane_gear", TRACK, "scan_done not seen"),
    "probe_not_blind": (
        "lane_gear.sv",
        ".word_blind  (lane_blind[lane]),",
        ".word_blind  (1'b0),",
        "tb_lane_gear", TRACK, "received"),
    "wrap_slip_reversed": (
        "pair_ctrl.sv",
        "wrap_drop   <= take[2:0] & ~direction[2:0];\n"
        "                wrap_hold   <= take[2:0] & direction[2:0];",
        "wrap_drop   <= take[2:0] & direction[2:0];\n"
        "                wrap_hold   <= take[2:0] & ~direction[2:0];",
        "tb_lane_gear", TRACK, "received"),
    "loss_never": (
        "pair_ctrl.sv",
        "if (loss_watch && lost) alive <= 1'b0;",
        "if (loss_watch && lost) alive <= alive;",
        "tb_lane_gear", TRACK, "still set 5 us after"),
    "toggle_between_words": (
        "pair_ctrl.sv",
        "assign toggle = (word[CLOCK] != 4'b0000 && word[CLOCK] != 4'b1111) || changed[CLOCK];",
        "assign toggle = changed[CLOCK];",
        "tb_lane_gear", TRACK, "clock_alive fell while"),
    "detect_one_tap": (
        "pair_ctrl.sv",
        "                move_left        <= 8'd0;",
        "                move_left        <= '1;",
        "tb_lane_gear", DUTY, "clock_alive not seen"),
    "tx_columns_swapped": (
        "tx_gearbox.sv",
        "assign bits = {second[10*lane +: 10], first[10*lane +: 10]};",
        "assign bits = {first[10*lane +: 10], second[10*lane +: 10]};",
        "tb_lane_gear", TRACK, "tx lane"),
    "status_no_hold_off": (
        "lane_gear.sv",
        "localparam int HOLD_OFF = 4;",
        "localparam int HOLD_OFF = 0;",
        "tb_lane_gear", DUTY + ["+core_period_ps=30000"], "before core_clk sampled"),
    "gearbox_hold_as_drop": (
        "rx_gearbox.sv",
        "if (slip_hold) available = available + 4'd1;",
        "if (slip_hold) available = available - 4'd1;",
        "tb_rx_gearbox", ["+seed=1"], "expected"),
    "map_index_shifted": (
        "lane_gear.sv",
        "eye_map_index <= status.map_index;",
        "eye_map_index <= status.map_index + 4'd1;",
        "tb_lane_gear", TRACK, "pair"),
    "ring_turns_early": (
        "lane_gear.sv",
        "map_turn <= turn_pending && accept;",
        "map_turn <= turn_pending;",
        "tb_lane_gear", DUTY + ["+core_period_ps=30000"], "before core_clk sampled"),
    "tx_second_column_lost": (
        "tx_gearbox.sv",
        "take_second <= take_first && !column_empty;",
        "take_second <= 1'b0;",
        "tb_lane_gear", TRACK, "tx lane"),
    "take_after_reset": (
        "tx_gearbox.sv",
        "assign column_take = (take_first || take_second) && !column_empty;",
        "assign column_take = take_first || take_second;",
        "tb_lane_gear", RESETS, "read while empty"),
    "fifo_full_after_write": (
        "common/async_fifo_body.sv",
        "write_full_flag <= write_accept ? write_gray_step == read_gray_full\n                                      : write_gray == read_gray_full;",
        "write_full_flag <= write_accept ? write_gray == read_gray_full\n                                      : write_gray_step == read_gray_full;",
        "tb_lane_gear", TRACK, "rror"),
}


def run_mutant(build, name):
    source, original, broken, bench, arguments, message = MUTANTS[name]
    folder = build / name
    if folder.exists():
        shutil.rmtree(folder)
    rtl = folder / "rtl"
    (rtl / "common").mkdir(parents=True)
    for path in GEAR.glob("*.sv"):
        shutil.copy(path, rtl / path.name)
    for path in COMMON:
        shutil.copy(path, rtl / "common" / path.name)

    text = (rtl / source).read_text()
    count = text.count(original)
    if count != 1:
        print(f"{name}: text found {count} times in {source}")
        return False
    (rtl / source).write_text(text.replace(original, broken))

    files = ([str(rtl / "common" / path.name) for path in COMMON]
             + [str(rtl / path.name) for path in sorted(GEAR.glob("*.sv"))])
    if bench == "tb_lane_gear":
        files = ["-f", str(PRIMS)] + files
    files.append(str(TESTS / f"{bench}.sv"))
    command = VERILATOR + ["--top-module", bench, "-Mdir", str(folder / "obj"), "-o", "sim"] + files
    with open(folder / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if built.returncode != 0:
        print(f"{name}: does not build, see {folder / 'build.log'}")
        return False

    result = subprocess.run([str(folder / "obj" / "sim")] + arguments, capture_output=True,
                            text=True, cwd=ROOT, timeout=1200)
    output = result.stdout + result.stderr
    (folder / "run.log").write_text(output)
    caught = result.returncode != 0 and "PASS" not in output and message in output
    first = next((line for line in output.splitlines() if "rror" in line), "no error line")
    print(f"{name}: {'caught' if caught else 'NOT CAUGHT'} by {bench} {' '.join(arguments)}")
    print(f"    {first.strip()}")
    return caught


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    build = pathlib.Path(sys.argv[1]).resolve()
    names = sys.argv[2:] or list(MUTANTS)
    unknown = [name for name in names if name not in MUTANTS]
    if unknown:
        print(f"unknown mutants: {' '.join(unknown)}")
        return 2
    results = [run_mutant(build, name) for name in names]
    print(f"{sum(results)} of {len(results)} mutants caught")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
