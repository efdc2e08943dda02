#!/usr/bin/env python3
# ============================================================================
# mutants.py : broken copies of the core-side RTL that tests must fail
# ============================================================================
"""Build each broken variant of the core-side lane unit and run the test that
must catch it. A variant whose text is not found exactly once, which does not
build, or which passes its test makes this script fail.

Usage: mutants.py BUILD_DIR [NAME ...]
"""

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
CORE = ROOT / "rtl" / "lane" / "core"
TESTS = ROOT / "tb" / "unit" / "core"
FILES = [line.strip() for line in (CORE / "core.f").read_text().splitlines()
         if line.strip() and not line.startswith("//")]

VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "2",
             "-Wno-fatal"]

# name: (file, original text, broken text, test[@seed], message the failure must contain)
# A test named product:TEST runs the testbench built for the product image.
MUTANTS = {
    "encoder_table": (
        "lane_pkg.sv",
        "5'd5:  return 6'b101001;",
        "5'd5:  return 6'b110001;",
        "coding", "encode D5."),
    "crc_polynomial": (
        "lane_pkg.sv",
        "(feedback ? 16'h100B : 16'h0000)",
        "(feedback ? 16'h1021 : 16'h0000)",
        "coding", "DLLP CRC"),
    "prbs_taps": (
        "lane_pkg.sv",
        "bit_out  = s[14] ^ s[13];",
        "bit_out  = s[14] ^ s[12];",
        "coding", "PRBS byte"),
    "decoder_k28_p7": (
        "dec8b10b.sv",
        "form_bad = primary_seven;",
        "form_bad = 1'b0;",
        "coding", "decode"),
    "checker_bit_order": (
        "prbs_check.sv",
        "received[i] = symbol.data[7 - i];",
        "received[i] = symbol.data[i];",
        "train", "register 20"),
    "deskew_lanes_apart": (
        "deskew.sv",
        "else if (locked)      pop = all_ready ? 3'b111 : 3'b000;",
        "else if (locked)      pop = ~empty;",
        "train", "ERROR"),
    "deskew_lead_unbounded": (
        "deskew.sv",
        "for (int l = 0; l < 3; l++) leading[l] = level[l] - lowest > (PW + 1)'(MAX_LEAD);",
        "for (int l = 0; l < 3; l++) leading[l] = 1'b0;",
        "deskew", "not flagged by the first ordered set"),
    "skew_check_off": (
        "deskew.sv",
        "mixed       = |head_com && |head_other;",
        "mixed       = 1'b0;",
        "errors", "did not reach state 4"),
    "request_crc_bytes": (
        "os_rx.sv",
        "crc_high == crc_expected[15:8]",
        "crc_high == crc_expected[7:0]",
        "train", "register 48"),
    "ts1_ignored_in_l0": (
        "ltssm.sv",
        "end else if ((ts_valid && !ts_second) || skew_error",
        "end else if (skew_error",
        "retrain", "did not reach state 4"),
    "rescan_at_two_us": (
        "ltssm.sv",
        "else if ((rescan_early && com_run) || rescan_late)     rescan <= 1'b1;",
        "else if (rescan_early)                                rescan <= 1'b1;",
        "retrain", "ERROR"),
    "burst_of_three": (
        "os_rx.sv",
        "error_burst  <= window_errors >= 3'd4;",
        "error_burst  <= window_errors >= 3'd3;",
        "errors", "register 30"),
    "clock_loss_ignored": (
        "ltssm.sv",
        "assign leave = !present || gear_reset || hold_detect || !clock_alive;",
        "assign leave = !present || gear_reset || hold_detect;",
        "clock", "did not reach state 0"),
    "present_ignored": (
        "ltssm.sv",
        "assign leave = !present || gear_reset || hold_detect || !clock_alive;",
        "assign leave = gear_reset || hold_detect || !clock_alive;",
        "present", "slot empty"),
    "com_run_ignored": (
        "ltssm.sv",
        "if (leave || com_run) begin",
        "if (leave) begin",
        "present", "link not up"),
    "eye_words_reversed": (
        "link_regs.sv",
        "if (eye_map_valid) eye_memory[eye_map_index] <= eye_map_word;",
        "if (eye_map_valid) eye_memory[~eye_map_index] <= eye_map_word;",
        "regs", "register 8"),
    "eye_words_before_arrival": (
        "link_regs.sv",
        "eye_present = in_eye && eye_loaded[reg_addr[3:0]];",
        "eye_present = in_eye;",
        "regs", "register 8"),
    "bank_clear_ignored": (
        "link_regs.sv",
        "        visit            <= '0;\n        fetched          <= 1'b0;\n        first_pass       <= 1'b1;",
        "        visit            <= '0;\n        fetched          <= 1'b0;\n        first_pass       <= !core_rst_n;",
        "retrain", "register 30"),
    "bank_adds_one": (
        "link_regs.sv",
        "+ (COUNT_WIDTH + 1)'(fetched_amount);",
        "+ (COUNT_WIDTH + 1)'(fetched_amount != '0);",
        "errors", "register 2c"),
    "card_opens_exchange": (
        "ltssm.sv",
        "assign speak = ROOT || heard;",
        "assign speak = 1'b1;",
        "restart@15", "training sets in root scans"),
    "detect_too_short": (
        "ltssm.sv",
        "settled && clock_alive && detect_over)",
        "settled && clock_alive)",
        "train", "left Detect after"),
    "scan_tx_forty": (
        "ltssm.sv",
        "localparam int T_SCAN_TX      = 64 * CYCLES_PER_US;",
        "localparam int T_SCAN_TX      = 40 * CYCLES_PER_US;",
        "train", "left Polling for Config after"),
    "scan_not_retried": (
        "ltssm.sv",
        "retrying <= failed && !retry_over;",
        "retrying <= 1'b0;",
        "scanfail", "not repeated within 3 us"),
    "timer_taps_short": (
        "ltssm.sv",
        ": {value[6:0], value[7] ^ value[5] ^ value[4] ^ value[3]};",
        ": {value[6:0], value[7] ^ value[5]};",
        "train", "ERROR"),
    "microsecond_short": (
        "ltssm.sv",
        "localparam logic [CW-1:0] CYCLE_LAST = CW'(lfsr_after(CW, CYCLES_PER_US - 1));",
        "localparam logic [CW-1:0] CYCLE_LAST = CW'(lfsr_after(CW, CYCLES_PER_US / 2 - 1));",
        "train", "ERROR"),
    "blind_counted": (
        "link_core.sv",
        "assign lane_error[l] = taken[l] && tracking && decoded[l].error && !rx_blind[l];",
        "assign lane_error[l] = taken[l] && tracking && decoded[l].error;",
        "train", "ERROR"),
    "aos_behind_stream": (
        "os_tx.sv",
        "assign packet_first = packet_pending && (!aos_waiting || vc1_ahead != '0);",
        "assign packet_first = packet_pending;",
        "aos", "AOS in 80 us of triggers"),
    "product_recoveries_stuck": (
        "link_regs.sv",
        "else if (recovery_entry && !(&recovery_count)) recovery_count <= recovery_count + 1'b1;",
        "else if (recovery_entry && !(&recovery_count)) recovery_count <= recovery_count;",
        "product:product", "register 30"),
    "product_pattern_writable": (
        "link_regs.sv",
        "pattern_request <= BRINGUP && reg_wdata[0];",
        "pattern_request <= reg_wdata[0];",
        "product:product", "register 00"),
    "recovery_mark_ignored": (
        "ltssm.sv",
        "assign matching   = numbered && ts_recovery == (state == STATE_RECOVERY);",
        "assign matching   = numbered;",
        "mark_gear_root", "link layers out of step"),
    "config_restart_missed_marked": (
        "ltssm.sv",
        "if (leave || config_over || (heard && com_run) || crossed) next_state = STATE_DETECT;",
        "if (leave || config_over || crossed) next_state = STATE_DETECT;",
        "com_run", "stayed in Config after a COM run"),
    "aos_window_closed_by_idle": (
        "os_tx.sv",
        "      else if (next_kind != KIND_DATA)              vc1_ahead <= '0;",
        "      else if (!(next_kind == KIND_DATA && head_dllp)) vc1_ahead <= '0;",
        "aos_late", "ordered set ahead of a pending TLP"),
    "request_zero_mask": (
        "os_rx.sv",
        "in_symbol[2].data[7:4] == 4'h0 && in_symbol[2].data[3:0] != 4'h0;",
        "in_symbol[2].data[7:4] == 4'h0;",
        "request_mask", "extended AOS after a request of 00 00 00"),
}


def build(name, work, test, image):
    """Verilate the testbench of a test against the broken copy in work."""
    sources = [str(work / pathlib.Path(f).name) for f in FILES]
    if test == "coding":
        top = "tb_coding"
        sources = [s for s in sources if pathlib.Path(s).name in
                   ("lane_pkg.sv", "enc8b10b.sv", "dec8b10b.sv")]
        sources.append(str(TESTS / "tb_coding.sv"))
    else:
        top = "tb_link_pair"
        sources += [str(TESTS / "gear_stub.sv"), str(TESTS / "tb_link_pair.sv")]
    obj = work / "obj"
    parameters = ["-GBRINGUP=0"] if image == "product" else []
    command = (VERILATOR + [f"-I{TESTS}", "--top-module", top, "-Mdir", str(obj), "-o", "sim"]
               + parameters + sources)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{name}: build failed\n{result.stderr[-2000:]}")
    return obj / "sim"


def run(name, build_dir):
    source, original, broken, test, message = MUTANTS[name]
    test, _, seed = test.partition("@")
    image, _, test = test.rpartition(":")
    work = build_dir / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for f in FILES:
        shutil.copy(ROOT / f, work / pathlib.Path(f).name)
    target = work / source
    text = target.read_text()
    if text.count(original) != 1:
        raise RuntimeError(f"{name}: text found {text.count(original)} times in {source}")
    target.write_text(text.replace(original, broken))

    simulator = build(name, work, test, image)
    arguments = [] if test == "coding" else [f"+test={test}"]
    if seed:
        arguments.append(f"+verilator+seed+{seed}")
    result = subprocess.run([str(simulator)] + arguments, capture_output=True, text=True,
                            timeout=1800)
    output = result.stdout + result.stderr
    (work / "run.log").write_text(output)
    passed = result.returncode == 0 and "PASS" in output
    if passed:
        raise RuntimeError(f"{name}: test {test} passed on the broken copy")
    if message not in output:
        raise RuntimeError(f"{name}: test {test} failed without '{message}'")
    first = next((line for line in output.splitlines() if "ERROR" in line or "FAIL" in line),
                 "")
    print(f"caught {name:22s} by {test:8s} {first.strip()[:90]}")


def main(argv):
    if len(argv) < 2:
        print(__doc__, file=sys.stderr)
        return 2
    build_dir = pathlib.Path(argv[1]).resolve()
    names = argv[2:] or list(MUTANTS)
    failures = 0
    for name in names:
        if name not in MUTANTS:
            print(f"unknown mutant {name}", file=sys.stderr)
            failures += 1
            continue
        try:
            run(name, build_dir)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"NOT CAUGHT {error}")
            failures += 1
    print(f"{len(names) - failures} of {len(names)} broken variants caught")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
