# ============================================================================
# mutants.py : broken copies of the assembler that the unit tests must fail
# ============================================================================
"""Copy the RTL, break one thing, and check that the unit tests catch it.

Each variant replaces one piece of text that must occur exactly once in its
file, and every run of runs.txt is made on the broken copy. A variant passes
when the build succeeds and at least one of the runs named for it fails. A
variant whose text is not found, or whose copy does not build, fails too, so
a stale list is never a silent pass. Finally every run must have failed for
at least one variant.
"""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]

VARIANTS = [
    # name, file, original, broken, runs expected to catch it
    ("no_correction", "tx_assembler.sv",
     "fixed_data = decode_data ^ is_column;", "fixed_data = decode_data;",
     ["ecc"]),
    ("no_poison", "tx_engine.sv",
     "if (word_bad) wait_poison <= 1'b1;", "if (word_bad) wait_poison <= 1'b0;",
     ["ecc"]),
    ("ecrc_variant_bits", "tx_assembler.sv",
     "crc_start ? crc_word | ECRC_VARIANT_BITS : crc_word", "crc_word",
     ["split_order"]),
    ("epoch_ignored", "tx_queue.sv",
     "assign head_reached = reach != head;", "assign head_reached = 1'b1;",
     ["split_order", "order"]),
    ("maximum_payload_ignored", "tx_assembler.sv",
     ".mps_256               (mps_latched),", ".mps_256               (1'b1),",
     ["split_order", "mixed_0"]),
    ("completion_ends_not_64", "tx_queue.sv",
     "& 9'h1C0;", "& 9'h1FC;",
     ["mixed_2", "order"]),
    ("byte_count_not_updated", "tx_queue.sv",
     "piece_count     <= piece_count - {4'b0000, piece_size};", "",
     ["order"]),
    ("flush_keeps_vc0", "tx_assembler.sv",
     ".clear                 (queue_clear || (vc == 0 && flush_start)),",
     ".clear                 (vc == 1 && queue_clear),",
     ["flush", "link_down_3"]),
    ("flush_no_release", "tx_assembler.sv",
     "assign release_push  = discard_release || walk_step;",
     "assign release_push  = discard_release;",
     ["flush"]),
    ("granted_at_first_piece", "tx_arbiter.sv",
     "grant_kind == 2'(QUEUE_POSTED) && head_last[grant_queue]",
     "grant_kind == 2'(QUEUE_POSTED)",
     ["split_order", "order"]),
    ("data_credits_ignored", "tx_arbiter.sv",
     "assign data_ok[q]   = NO_DATA || data_infinite[q] || !data_gap[11] || data_gap[10:0] == 11'd0;",
     "assign data_ok[q]   = 1'b1;",
     ["split_order", "trigger"]),
    ("updates_ignored", "tx_arbiter.sv",
     "if (!data_infinite[q])   data_limit[q]   <= fc_data;", "",
     ["trigger", "split_order"]),
    ("no_grant_hold", "tx_arbiter.sv",
     "assign grant_allowed = running && hold == 2'd0;",
     "assign grant_allowed = running;",
     ["trigger", "mixed_fast", "order_fast"]),
    ("older_of_np_and_cpl", "tx_arbiter.sv",
     "kind_next[c] = stage1_completion_older[c] ? 2'(QUEUE_COMPLETION)",
     "kind_next[c] = 1'b0 ? 2'(QUEUE_COMPLETION)",
     ["order", "grant_rule", "grant_rule_fast"]),
    # A completion held behind an older read that lacks credits
    ("completion_behind_blocked_read", "tx_arbiter.sv",
     "stage1_fits             <= head_ready & head_reached & header_ok & data_ok;",
     "stage1_fits             <= head_ready & head_reached & header_ok & data_ok &"
     " ~{head_ready[4] & head_reached[4] & !completion_before_nonposted[1], 2'b00,"
     " head_ready[1] & head_reached[1] & !completion_before_nonposted[0], 2'b00};",
     ["grant_rule", "grant_rule_fast"]),
    ("place_ignored", "tx_arbiter.sv",
     "eligible_next[c] = !place_busy[c] && tl_room[c]",
     "eligible_next[c] = tl_room[c]",
     ["order_fast", "mixed_fast"]),
    ("no_release_at_grant", "tx_assembler.sv",
     "assign grant_release = grant && grant_channel;",
     "assign grant_release = 1'b0;",
     ["trigger"]),
    ("stream_one_word", "tx_engine.sv",
     "fifo_count + 3'(stream_inflight) < 3'(FIFO_DEPTH);",
     "fifo_count + 3'(stream_inflight) < 3'd1;",
     ["mixed_fast", "order_fast"]),
    ("vc1_behind_vc0", "tx_arbiter.sv",
     "if (stage2_eligible == 2'b11) grant_channel = run_open ? last_channel : !last_channel;",
     "if (stage2_eligible == 2'b11) grant_channel = 1'b0;",
     ["contest", "contest_fast"]),
    ("decrement_lost_with_update", "tx_arbiter.sv",
     "if (taken) begin", "if (taken && !update) begin",
     ["churn", "churn_slow"]),
    ("run_ignored", "tx_arbiter.sv",
     "grant_channel = run_open ? last_channel : !last_channel;",
     "grant_channel = !last_channel;",
     ["contest", "contest_fast"]),
    ("store_no_correction", "tx_store.sv",
     "read_stored[56 * half +: 56] = decode_half[half] ^ flips[half][55:0];",
     "read_stored[56 * half +: 56] = decode_half[half];",
     ["store_ecc"]),
    ("store_correction_not_counted", "tx_assembler.sv",
     "corrected_event <= {store_corrected, corrected != 2'b00};",
     "corrected_event <= {1'b0, corrected != 2'b00};",
     ["store_ecc"]),
    ("store_failure_ignored", "tx_assembler.sv",
     "store_failed <= 1'b1;", "store_failed <= 1'b0;",
     ["store_fail"]),
    ("store_failure_still_grants", "tx_assembler.sv",
     ".running               (taking && !store_failed),", ".running               (taking),",
     ["store_fail"]),
    ("store_failure_still_promotes", "tx_engine.sv",
     "wait_entry_due == 2'b00 && !hold &&", "wait_entry_due == 2'b00 &&",
     ["store_fail"]),
    ("commit_not_held", "tx_assembler.sv",
     ".commit_wait      (vc1_commit),", ".commit_wait      (1'b0),",
     ["trigger", "trigger_fast"]),
    ("vc0_read_over_vc1", "tx_assembler.sv",
     ".read_hold            (read_enable[1]),", ".read_hold            (1'b0),",
     ["trigger", "contest"]),
    ("fetch_before_store_write", "tx_queue.sv",
     "&& written != head;", "&& tail != head;",
     ["split_order", "trigger", "mixed_0"]),
    ("vc1_flag_never_set", "tx_assembler.sv",
     "else if (link_start && vc1_posted_short) vc1_credit_short <= 1'b1;",
     "else if (link_start && vc1_posted_short) vc1_credit_short <= 1'b0;",
     ["vc1_credits_0", "vc1_credits_2"]),
    ("vc1_flag_not_held", "tx_assembler.sv",
     "else if (link_start && vc1_posted_short) vc1_credit_short <= 1'b1;",
     "else if (link_start) vc1_credit_short <= vc1_posted_short;",
     ["vc1_credits_2", "vc1_credits_3", "vc1_credits_4"]),
    ("vc1_infinite_header_short", "tx_arbiter.sv",
     "(!header_infinite[VC1_POSTED] && header_limit[VC1_POSTED]",
     "(header_limit[VC1_POSTED]",
     ["vc1_credits_1"]),
    ("vc1_data_not_judged", "tx_arbiter.sv",
     "(!data_infinite[VC1_POSTED] && data_limit[VC1_POSTED] < 12'(VC1_CREDITS_MIN))",
     "1'b0",
     ["vc1_credits_3"]),
    ("vc1_minimum_one_less", "tx_arbiter.sv",
     "header_limit[VC1_POSTED] < 8'(VC1_CREDITS_MIN)",
     "header_limit[VC1_POSTED] < 8'(VC1_CREDITS_MIN - 1)",
     ["vc1_credits_4"]),
]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "tx" / "mutants")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args(argv)

    sys.path.insert(0, str(HERE))
    from run_unit import read_runs
    all_runs = [run["name"] for run in read_runs(HERE / "runs.txt")]

    variants = [v for v in VARIANTS if not args.only or v[0] in args.only]
    caught = 0
    failed_somewhere = set()
    for name, file_name, original, broken, runs in variants:
        work = args.work / name
        shutil.rmtree(work, ignore_errors=True)
        rtl = work / "rtl"
        shutil.copytree(ROOT / "rtl" / "tl" / "tx", rtl)
        target = rtl / file_name
        text = target.read_text()
        if text.count(original) != 1:
            print(f"FAIL  {name:24s} text found {text.count(original)} times in {file_name}")
            continue
        target.write_text(text.replace(original, broken))
        result = subprocess.run([sys.executable, str(HERE / "run_unit.py"), "--rtl", str(rtl),
                                 "--build", str(work / "build")],
                                capture_output=True, text=True)
        if "build failed" in result.stdout:
            print(f"FAIL  {name:24s} does not build")
            continue
        failed = [line.split()[1] for line in result.stdout.splitlines()
                  if line.startswith("FAIL")]
        failed_somewhere.update(failed)
        named = [run for run in runs if run in failed]
        if named:
            caught += 1
            print(f"pass  {name:24s} failed {' '.join(failed)}")
        else:
            print(f"FAIL  {name:24s} not caught by {' '.join(runs)}")

    never = [run for run in all_runs if run not in failed_somewhere]
    if not args.only:
        for run in never:
            print(f"FAIL  run {run} failed for no variant")
    total = len(variants) + (0 if args.only else len(all_runs))
    good = caught + (0 if args.only else len(all_runs) - len(never))
    print(f"{good} passed, {total - good} failed")
    return 0 if good == total else 1


if __name__ == "__main__":
    sys.exit(main())
