#!/usr/bin/env python3
# ============================================================================
# mutants.py : broken copies of the link-layer RTL against the unit tests
# ============================================================================
"""Builds each mutant of the transmit-side RTL and runs the test named for
it. A mutant that the test passes, or that does not build, fails the run."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
RTL = [line.strip() for line in (ROOT / "rtl/tl/link/ll_tx.f").read_text().splitlines() if line.strip()]
# The lane unit's sequencer that set_order runs behind the transmit side
LANE = ["rtl/lane/core/lane_pkg.sv", "rtl/lane/core/os_tx.sv"]

# name, file, text, replacement, occurrence (1 = first), build, test and plusargs
MUTANTS = [
    ("lcrc_bit_order", "ll_tx_pkg.sv",
     "return {reverse8(result[31:24]), reverse8(result[23:16]), reverse8(result[15:8]),\n            reverse8(result[7:0])};",
     "return result;", 1, "format", ""),
    ("dllp_crc_seed", "ll_tx_pkg.sv", "r = 16'hFFFF;", "r = 16'hFFFE;", 1, "format", ""),
    ("space_bit_dropped", "ll_tx_framer.sv",
     "assign sequence_field = {space, 3'b000, seq[11:8], seq[7:0]};",
     "assign sequence_field = {1'b0, 3'b000, seq[11:8], seq[7:0]};", 1, "format", ""),
    ("no_second_initfc", "ll_tx_dllp.sv", "            fc_state   <= FC_INIT2;", "            fc_state   <= FC_DONE;", 1,
     "format", ""),
    ("replay_skips_oldest", "ll_tx_replay.sv", "rp_seq         <= ackd + 12'd1;", "rp_seq         <= ackd + 12'd2;", 1,
     "pair", "+test=lossy +tlps=400 +seed=1 +drop=20 +corrupt=30 +slip=3"),
    ("nak_purges_one_more", "ll_tx_replay.sv", "progress_seq    <= check_seq;",
     "progress_seq    <= check_seq + 12'(check_nak);", 1,
     "pair", "+test=lossy +tlps=400 +seed=1 +drop=20 +corrupt=30 +slip=3"),
    ("no_updatefc_refresh", "ll_tx_dllp.sv",
     "refresh[t] = finite[t] && age[t][REFRESH_TICKS-1];", "refresh[t] = 1'b0;", 1,
     "pair", "+test=lossy +tlps=400 +seed=1 +drop=20 +corrupt=30 +slip=3"),
    ("refresh_not_restarted", "ll_tx_dllp.sv", "if (flush || update_taken[t]) age[t] <= '0;",
     "if (flush || (update_taken[t] && refresh[t])) age[t] <= '0;", 1,
     "pair", "+test=refresh +tlps=300 +seed=1"),
    ("refresh_period_short", "ll_tx.sv", "parameter int REFRESH_TICKS   = 7,", "parameter int REFRESH_TICKS   = 2,", 1,
     "pair", "+test=refresh +tlps=300 +seed=1"),
    ("no_first_updatefc", "ll_tx_dllp.sv",
     "(fc_state == FC_INIT2 && init2_done && finite[t]))",
     "(1'b0 && finite[t]))", 1, "pair", "+test=refresh +tlps=300 +seed=1"),
    ("rollover_at_third", "ll_tx_replay.sv", "if (!progress && replay_count == 2'd3) begin",
     "if (!progress && replay_count == 2'd2) begin", 1, "pair", "+test=rollover +tlps=100 +seed=1"),
    ("vc0_replay_before_vc1", "ll_tx_framer.sv",
     "      if (replay_pending[1])                      choose_replay1 = replay_ready[1];",
     "      if (replay_pending[0])                      choose_replay0 = replay_ready[0];\n"
     "      else if (replay_pending[1])                 choose_replay1 = replay_ready[1];", 1,
     "pair", "+test=vc1_replay +seed=1"),
    ("vc0_ack_not_coalesced", "ll_tx_dllp.sv", "due[ITEM_ACK0] = now_due[0] || ack0_flagged;",
     "due[ITEM_ACK0] = now_due[0] || ack_owed[0];", 1, "pair", "+test=coalesce +tlps=100 +seed=1"),
    ("vc1_ack_coalesced", "ll_tx_dllp.sv", "due[ITEM_ACK1] = now_due[1] || ack_owed[1];",
     "due[ITEM_ACK1] = now_due[1] || (ack_owed[1] && ack0_flagged);", 1, "pair", "+test=coalesce +tlps=100 +seed=1"),
    ("sequence_kept_over_reset", "ll_tx_replay.sv", "      next_seq        <= '0;", "      next_seq        <= next_seq;", 1,
     "pair", "+test=reset +tlps=200 +seed=1"),
    ("single_error_not_corrected", "ll_tx_pkg.sv", "return {2'b01, corrected};", "return {2'b01, data};", 1,
     "ecc", "+test=ecc +seed=1"),
    ("poison_not_set", "ll_tx_replay.sv", "read_data[EP_BIT] = 1'b1;", "read_data[EP_BIT] = 1'b0;", 1,
     "ecc", "+test=ecc +seed=1"),
    ("vc1_grant_not_watched", "ll_tx_framer.sv",
     "assign vc1_waiting      = vc1_granted || vc1_grant || (tl_valid[1] && tl_start[1]);",
     "assign vc1_waiting      = tl_valid[1] && tl_start[1];", 1, "pair", "+test=trigger_wait +seed=1"),
    ("nak_needs_progress", "ll_tx_replay.sv", "progress_nak    <= check_ok && check_nak;",
     "progress_nak    <= check_ok && check_nak && offset != 12'd0;", 1, "pair", "+test=bad_lcrc_spaces +seed=1"),
    ("column_queue_skips", "ll_tx_framer.sv", "          if (queue_count == 2'd1) queue[0] <= column;",
     "          if (queue_count == 2'd1) queue[1] <= column;", 1, "pair", "+test=basic +tlps=300 +seed=1"),
    ("head_seed_all_ones", "ll_tx_framer.sv", "HEAD_SEED = 32'h09B9_3859;", "HEAD_SEED = 32'hFFFF_FFFF;", 1,
     "format", ""),
    ("vc1_words_after_last", "ll_tx_replay.sv", "else if (word_valid && word_last) fetch_done <= 1'b1;",
     "else if (word_valid && word_last) fetch_done <= 1'b0;", 1, "pair",
     "+test=lossy +tlps=400 +seed=1 +drop=20 +corrupt=30 +slip=3"),
    ("upper_beat_dropped", "ll_tx_replay.sv", "hold_valid <= stage3_valid && !stage3_scan && stage3_beats == 2'd2;",
     "hold_valid <= 1'b0;", 1, "pair", "+test=lossy +tlps=400 +seed=1 +drop=20 +corrupt=30 +slip=3"),
    ("odd_beat_not_padded", "ll_tx_replay.sv", "pad <= ECC && write_valid && write_last && !half_valid;",
     "pad <= 1'b0;", 1, "pair", "+test=lossy +tlps=400 +seed=1 +drop=20 +corrupt=30 +slip=3"),
    ("vc0_chosen_while_set_due", "ll_tx_framer.sv",
     "else if (tl_valid[0] && tl_start[0] && dl_up) choose_new0  = !lk_tx_set_due;",
     "else if (tl_valid[0] && tl_start[0] && dl_up) choose_new0  = 1'b1;", 1, "pair",
     "+test=set_order +tlps=2000 +seed=1"),
    ("pending_drops_at_choice", "ll_tx_framer.sv",
     "|| ((chosen || chose_tlp) && !stp_taken);", "|| chose_tlp;", 1, "pair",
     "+test=set_order +tlps=2000 +seed=1"),
    ("set_due_ends_at_start", "os_tx.sv",
     "(aos_waiting || set_running);", "aos_waiting;", 1, "pair", "+test=set_order +tlps=2000 +seed=1"),
    ("set_due_without_extension", "os_tx.sv",
     "(aos_waiting || set_running);", "(aos_due || set_running);", 1, "pair", "+test=set_order +tlps=2000 +seed=1"),
]

PASS_LINE = {"format": "tb_link_format: PASS", "pair": "tb_link: PASS", "ecc": "tb_link: PASS"}


def replace_nth(text, old, new, occurrence):
    index = -1
    for _ in range(occurrence):
        index = text.find(old, index + 1)
        if index < 0:
            return None
    return text[:index] + new + text[index + len(old):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="folder for the mutant copies")
    parser.add_argument("--only", help="run one mutant")
    args = parser.parse_args()

    build = (ROOT / args.build).resolve()
    results = []
    for name, file, old, new, occurrence, variant, plusargs in MUTANTS:
        if args.only and name != args.only:
            continue
        folder = build / name
        shutil.rmtree(folder, ignore_errors=True)
        (folder / "rtl").mkdir(parents=True)
        copies = []
        lane = []
        for path in RTL + LANE:
            target = folder / "rtl" / Path(path).name
            shutil.copy(ROOT / path, target)
            (lane if path in LANE else copies).append(str(target))
        source = folder / "rtl" / file
        changed = replace_nth(source.read_text(), old, new, occurrence)
        if changed is None:
            results.append((name, "text not found"))
            continue
        source.write_text(changed)

        target = f"{folder}/{variant}/sim"
        make = ["make", "-s", "-C", str(ROOT), target, f"LINK_UNIT_BUILD={folder}",
                f"LINK_UNIT_RTL={' '.join(copies)}", f"LINK_UNIT_LANE={' '.join(lane)}"]
        built = subprocess.run(make, capture_output=True, text=True)
        if built.returncode != 0:
            results.append((name, "does not build"))
            (folder / "make.log").write_text(built.stdout + built.stderr)
            continue
        try:
            run = subprocess.run([target] + plusargs.split(), capture_output=True, text=True, timeout=900,
                                 cwd=folder)
            output = run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            output = "time-out"
        (folder / "run.log").write_text(output)
        caught = PASS_LINE[variant] not in output
        failure = next((line for line in output.splitlines() if "ERROR" in line or "FAIL" in line), "no PASS line")
        results.append((name, f"caught by {variant} {plusargs}: {failure.strip()}" if caught
                        else f"NOT CAUGHT by {variant} {plusargs}"))

    width = max(len(name) for name, _ in results) if results else 0
    report = "\n".join(f"{name:<{width}}  {outcome}" for name, outcome in results)
    print(report)
    (build / "report.txt").write_text(report + "\n")
    if any(not outcome.startswith("caught") for _, outcome in results) or not results:
        sys.exit(1)


if __name__ == "__main__":
    main()
