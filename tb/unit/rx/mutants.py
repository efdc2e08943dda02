#!/usr/bin/env python3
# ============================================================================
# mutants.py : broken copies of the receive RTL that the cases must fail
# ============================================================================
"""Build each broken variant of the receive half and run the case that must
catch it. A variant whose text is not found exactly once, which does not
build, or which passes its case makes this script fail.

Usage: mutants.py BUILD_DIR [NAME ...]
"""

import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
TESTS = ROOT / "tb" / "unit" / "rx"
SOURCES = [ROOT / line.strip() for line in (ROOT / "rtl" / "tl" / "rx" / "rx.f").read_text().splitlines()
           if line.strip()]

VERILATOR = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal",
             "--timescale", "1ns/1ps"]

# Each run is seed, gap and stall, as in unit.mk
BACK_TO_BACK = ("1", "0", "0")
STALLED = ("4", "1", "60")

# name: (file, original text, broken text, case, run)
MUTANTS = {
    "lcrc_residue": (
        "ll_rx_crc_pkg.sv",
        "CRC32_RESIDUE = 32'hC704_DD7B;",
        "CRC32_RESIDUE = 32'hC704_DD7A;",
        "basic", BACK_TO_BACK),
    "gearbox_byte_order": (
        "ll_rx_frame.sv",
        "column_bytes = {symbol[0][7:0], symbol[1][7:0], symbol[2][7:0]};",
        "column_bytes = {symbol[0][7:0], symbol[2][7:0], symbol[1][7:0]};",
        "basic", BACK_TO_BACK),
    "no_cut_by_start": (
        "ll_rx_frame.sv",
        "if (state == IDLE || (is_k[0] && starts_packet)) begin",
        "if (state == IDLE) begin",
        "lcrc", BACK_TO_BACK),
    "dllp_crc_ignored": (
        "ll_rx_dllp.sv",
        "assign good = dllp_valid && dllp_frame_ok && crc16_dllp(dllp_bytes) == CRC16_RESIDUE;",
        "assign good = dllp_valid && dllp_frame_ok;",
        "dllp", BACK_TO_BACK),
    "duplicate_as_gap": (
        "ll_rx_seq.sv",
        "behind = distance < 12'd2048;",
        "behind = distance < 12'd0;",
        "sequence", BACK_TO_BACK),
    "nak_every_time": (
        "ll_rx_seq.sv",
        "if (nak_wanted[s] && !nak_scheduled[s]) begin",
        "if (nak_wanted[s]) begin",
        "lcrc", BACK_TO_BACK),
    "ecrc_variant_bits": (
        "rx_ingress.sv",
        "first_word ? body_word | 32'h0100_4000 : body_word;",
        "first_word ? body_word | 32'h0100_0000 : body_word;",
        "checks", BACK_TO_BACK),
    "vc1_long_write_taken": (
        "rx_ingress.sv",
        "assign vc1_fits = with_data && header[0][9:0] == 10'd1;",
        "assign vc1_fits = with_data;",
        "vc1", BACK_TO_BACK),
    "request_passes_posted": (
        "rx_queue.sv",
        "assign eligible[KIND_NP]  = posted_waiting ? header_read_pointer[KIND_NP] != posted_marks",
        "assign eligible[KIND_NP]  = 1'b0 ? header_read_pointer[KIND_NP] != posted_marks",
        "stream", STALLED),
    "scan_poison_lost": (
        "rx_queue.sv",
        "          if (stage2 && decoded.uncorrectable) poisoned <= 1'b1;",
        "          if (stage2 && decoded.uncorrectable && stage2_tag != READ_SCAN) poisoned <= 1'b1;",
        "ecc", BACK_TO_BACK),
    "credit_data_short": (
        "rx_queue.sv",
        "5'((current_beats + 7'd3) >> 2)",
        "5'((current_beats + 7'd2) >> 2)",
        "basic", BACK_TO_BACK),
    "completion_ring_overrun": (
        "rx_queue.sv",
        "data_free[1]  = 11'(10'(data_read_pointer[1] - data_write_pointer[1]) ^ 10'(COMPLETION_WORDS));",
        "data_free[1]  = (data_read_pointer[1] - data_write_pointer[1]) ^ 11'(POSTED_WORDS);",
        "room", BACK_TO_BACK),
    "beat_flag_early": (
        "rx_queue.sv",
        "beats_last <= beats_left == 7'd2;",
        "beats_last <= beats_left == 7'd3;",
        "basic", BACK_TO_BACK),
    "no_flush": (
        "rx_queue.sv",
        "    if (reset || flush_now) begin",
        "    if (reset) begin",
        "reset", BACK_TO_BACK),
    "stale_release_credited": (
        "rx_vc1.sv",
        "return_posted <= !posted_stale && !flush_pending && !lk_link_reset;",
        "return_posted <= !flush_pending && !lk_link_reset;",
        "reset", BACK_TO_BACK),
    "no_correction": (
        "rx_pkg.sv",
        "if (single && syndrome == DATA_POSITION[j]) result.data[j] = ~word[j];",
        "if (1'b0 && syndrome == DATA_POSITION[j]) result.data[j] = ~word[j];",
        "ecc", BACK_TO_BACK),
    "answer_lower_address": (
        "rx_vc1.sv",
        "answer_lower     <= {request_address, first_offset(store_header[1][3:0])};",
        "answer_lower     <= {request_address, 2'b00};",
        "vc1", BACK_TO_BACK),
    "sequence_kept_at_reset": (
        "ll_rx_seq.sv",
        "    if (reset || lk_link_reset) begin\n      rx_ack_seq     <= {12'd4095, 12'd4095};",
        "    if (reset) begin\n      rx_ack_seq     <= {12'd4095, 12'd4095};",
        "reset", BACK_TO_BACK),
    "drop_credit_lost": (
        "rx_credits.sv",
        "drop_waiting    <= drop_return || (drop_waiting && !take_drop);",
        "drop_waiting    <= 1'b0 || (drop_waiting && !take_drop);",
        "checks", BACK_TO_BACK),
    "hunt_lost_start_uncounted": (
        "ll_rx_frame.sv",
        "              if (terminator_seen && hunt_spent) begin",
        "              if (1'b0) begin",
        "hunt", BACK_TO_BACK),
    "prescale_count_two": (
        "rx_counters.sv",
        "4'd11, 4'd6, 4'd9, 4'd3, 4'd5, 4'd2, 4'd1, 4'd0};",
        "4'd11, 4'd6, 4'd9, 4'd3, 4'd5, 4'd3, 4'd1, 4'd0};",
        "wrap", BACK_TO_BACK),
    "trigger_without_release": (
        "rx_vc1.sv",
        "assign offer_posted = posted_full && !posted_out && xb_ready[KIND_P]",
        "assign offer_posted = posted_full && xb_ready[KIND_P]",
        "vc1", BACK_TO_BACK),
}


def run_mutant(build, name, cases):
    source, original, broken, case, (seed, gap, stall) = MUTANTS[name]
    folder = build / name
    if folder.exists():
        shutil.rmtree(folder)
    rtl = folder / "rtl"
    rtl.mkdir(parents=True)
    for path in SOURCES:
        shutil.copy(path, rtl / path.name)

    text = (rtl / source).read_text()
    count = text.count(original)
    if count != 1:
        print(f"{name}: text found {count} times in {source}")
        return False
    (rtl / source).write_text(text.replace(original, broken))

    files = [str(rtl / path.name) for path in SOURCES] + [str(TESTS / "tb_ll_rx.sv")]
    command = VERILATOR + ["--top-module", "tb_ll_rx", "-Mdir", str(folder / "obj"), "-o", "sim"] + files
    with open(folder / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if built.returncode != 0:
        print(f"{name}: does not build, see {folder / 'build.log'}")
        return False

    log = folder / f"{case}.log"
    result = subprocess.run([str(folder / "obj" / "sim"), f"+stim={cases / (case + '.stim')}",
                             f"+log={log}", f"+seed={seed}", f"+gap={gap}", f"+stall={stall}"],
                            capture_output=True, text=True, cwd=ROOT, timeout=1200)
    output = result.stdout + result.stderr
    if result.returncode == 0 and "tb_ll_rx: DONE" in output:
        compared = subprocess.run([sys.executable, str(TESTS / "compare_rx.py"),
                                   str(cases / (case + ".expect")), str(log)],
                                  capture_output=True, text=True)
        output += compared.stdout + compared.stderr
        caught = compared.returncode != 0 and "compare_rx: FAIL" in compared.stdout
    else:
        caught = True
    (folder / "run.log").write_text(output)
    first = next((line for line in output.splitlines()
                  if "ERROR" in line or "compare_rx:" in line or "%Error" in line or "fatal" in line),
                 "no error line")
    print(f"{name}: {'caught' if caught else 'NOT CAUGHT'} by {case} seed {seed} gap {gap} "
          f"stall {stall}")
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

    cases = build / "cases"
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "model" / "python"))
    generated = subprocess.run([sys.executable, str(TESTS / "gen_rx_cases.py"), "--outdir", str(cases)],
                               env=environment, cwd=ROOT)
    if generated.returncode != 0:
        print("the case generator failed")
        return 1

    results = [run_mutant(build, name, cases) for name in names]
    print(f"{sum(results)} of {len(results)} mutants caught")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
