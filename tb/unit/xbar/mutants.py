#!/usr/bin/env python3
# ============================================================================
# mutants.py : broken copies of the crossbar that its testbench must fail
# ============================================================================
"""Copy the crossbar, break one rule, and check that the testbench fails.

Each variant replaces a piece of text that must occur exactly once in its
file. A variant passes when its copy builds and at least one seed of the
testbench fails on it. A variant whose text is not found, or whose copy does
not build, fails too, so a stale list is never a silent pass.
"""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SEEDS = (1, 2)

VARIANTS = [
    # name, file, original, broken
    # A read cannot be taken while a posted transfer of its input waits for
    # its output, because the write's data cycles hold the port, so a copy
    # without np_behind_posted behaves alike and is not listed.
    ("one_pointer_per_output", "xbar_schedule.sv",
     "chosen_served <= gathered_served[kind_pick];",
     "chosen_served <= gathered_served[0];"),
    ("vc1_waits_for_vc0", "xbar_schedule.sv",
     "vc1_wanted[p] = waiting[s] && (!routed[s] || (!taken[target] && sink_ready[target][kind[s]]));",
     "vc1_wanted[p] = waiting[s] && (!routed[s] || (!taken[target] && !taken[target - 4'(PORTS)]));"),
    ("no_answer", "xbar.sv",
     "assign answer_load      = unsupported_load || abort_taken;",
     "assign answer_load      = abort_taken;"),
    ("lower_address_dw", "xbar.sv",
     "return {desc.address[6:2], first_offset(desc.first_be)};",
     "return {desc.address[6:2], 2'b00};"),
    ("no_release_at_host", "xbar.sv",
     "if (done[PORTS + HOST] && done_desc[PORTS + HOST].kind == KIND_P &&",
     "if (1'b0 && done_desc[PORTS + HOST].kind == KIND_P &&"),
    ("no_release_on_drop", "xbar_input.sv",
     "assign release_request = CHANNEL && kind == KIND_P &&",
     "assign release_request = 1'b0 && kind == KIND_P &&"),
    ("window_high_bits_ignored", "xbar_route.sv",
     "(window_mask_high[n] | {32{window_small[n]}});",
     "32'h0;"),
    ("down_link_ignored", "xbar.sv",
     "s2_hit_down    <= s1_hit & ~up;",
     "s2_hit_down    <= '0;"),
    ("flush_ignored", "xbar.sv",
     "for (int n = 0; n < LINKS; n++) flush[n] = flush_left[n] != 0;",
     "for (int n = 0; n < LINKS; n++) flush[n] = 1'b0;"),
    ("no_route_not_counted", "xbar.sv",
     "count_event[COUNT_NO_ROUTE]    = no_route_event || answer_lost;",
     "count_event[COUNT_NO_ROUTE]    = answer_lost;"),
    ("own_window_routed", "xbar.sv",
     "s2_found       = s2_by_window ? |s2_hit && !(|(s2_first & s2_own)) : s2_id_found;",
     "s2_found       = s2_by_window ? |s2_hit : s2_id_found;"),
    ("stream_overrun", "xbar_input.sv",
     "if (beats_due_next && (stream_open || (!data_valid && !take_beat))) ready_next = 3'b001 << kind_next;",
     "if (beats_due_next) ready_next = 3'b001 << kind_next;"),
    ("no_dead_entries", "xbar_table.sv",
     "if ((valid[i] && requester_down) || expire[i]) dead[i] <= 1'b1;",
     "if (expire[i]) dead[i] <= 1'b1;"),
    ("read_not_held", "xbar.sv",
     "else if (s2_request && table_held)         s2_outcome = OUTCOME_BOUNCED;",
     "else if (1'b0)                             s2_outcome = OUTCOME_BOUNCED;"),
    ("aborts_newest_first", "xbar_table.sv",
     "(!best_valid || judged_age >= best_age)",
     "(!best_valid || judged_age <= best_age)"),
    ("aborts_full_count", "xbar_table.sv",
     "remaining    = found_outstanding > update_bytes_seen ? found_outstanding - update_bytes_seen : 13'd0;",
     "remaining    = 1'b0 ? found_outstanding - update_bytes_seen : 13'd0;"),
    ("unexpected_routed", "xbar.sv",
     "else if (s2_counted && (!table_found || table_found_dead)) s2_outcome = OUTCOME_DROPPED;",
     "else if (s2_counted && table_found_dead) s2_outcome = OUTCOME_DROPPED;"),
    ("no_aborts", "xbar_table.sv",
     "assign abort_valid      = walk_state == WALK_ANSWER && !lookup_active && !abort_taken_seen &&",
     "assign abort_valid      = 1'b0 &&"),
    ("late_read_delivered", "xbar.sv",
     "assign s2_late = s2_valid && s2_deliver && s2_request && s2_target_down;",
     "assign s2_late = 1'b0;"),
    ("second_down_lost", "xbar_table.sv",
     "pending <= pending | down_event;",
     "pending <= pending | (down_event & (~down_event + 1'b1));"),
    ("table_margin_short", "xbar_table.sv",
     "room <= free_count > 5'd6;",
     "room <= free_count > 5'd5;"),
    ("stamp_no_wrap", "xbar_table.sv",
     "judged_age  = scan_base - judged_stamp;",
     "judged_age  = 8'hFF - judged_stamp;"),
    ("walk_age_drifts", "xbar_table.sv",
     "judged_age  = scan_base - judged_stamp;",
     "judged_age  = stamp_next - judged_stamp;"),
    ("message_to_down_link", "xbar_input.sv",
     "(message_port >= 3'(LINKS) || up[message_port]);",
     "1'b1;"),
    ("message_to_own_port", "xbar_input.sv",
     "message_port != 3'd7 && message_port != 3'(PORT) &&",
     "message_port != 3'd7 &&"),
    ("counter_wraps", "xbar_regs.sv",
     "else if (counted[i] && ~&count[i])   count[i] <= count[i] + 16'd1;",
     "else if (counted[i])                 count[i] <= count[i] + 16'd1;"),
    ("no_link_share", "xbar.sv",
     "schedule_ready[t][KIND_NP] = sink_ready[t][KIND_NP] && table_room && link_room[t];",
     "schedule_ready[t][KIND_NP] = sink_ready[t][KIND_NP] && table_room;"),
    ("no_timeout", "xbar_table.sv",
     "expire[i]       = sweep && valid[i] && !dead[i] && age[i] == 2'd2;",
     "expire[i]       = 1'b0;"),
    ("dead_never_retires", "xbar_table.sv",
     "sweep_retire[i] = sweep && valid[i] && dead[i] && !owed[i] && age[i] == 2'd2;",
     "sweep_retire[i] = 1'b0;"),
    ("timeout_answer_lost", "xbar_table.sv",
     "(!walk_timeout || owed[best_index]);",
     "!walk_timeout;"),
]


def run(command, cwd, log):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def check(name, file_name, original, broken, work):
    copy = work / name
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl/xbar", copy / "rtl/xbar")
    shutil.copytree(HERE, copy / "tb", ignore=shutil.ignore_patterns("*.py"))
    target = copy / "rtl/xbar" / file_name
    text = target.read_text()
    if text.count(original) != 1:
        return f"text found {text.count(original)} times in {file_name}"
    target.write_text(text.replace(original, broken))

    files = [str(copy / line) for line in (ROOT / "rtl/xbar/xbar.f").read_text().split()]
    build = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_xbar", "-Mdir", str(copy / "obj"),
             *files, str(copy / "tb/tb_xbar.sv")]
    if run(build, copy, copy / "build.log") != 0:
        return "copy does not build"
    for seed in SEEDS:
        log = copy / f"run-{seed}.log"
        run([str(copy / "obj/Vtb_xbar"), f"+seed={seed}"], copy, log)
        if "PASS crossbar unit" not in log.read_text():
            return None
    return "every seed passed"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build/xbar/mutants"))
    parser.add_argument("--only", action="append", help="run this variant only")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    failed = 0
    for name, file_name, original, broken in VARIANTS:
        if args.only and name not in args.only:
            continue
        problem = check(name, file_name, original, broken, work)
        if problem:
            failed += 1
            print(f"ESCAPED {name}: {problem}")
        else:
            print(f"caught  {name}")
    tried = len([v for v in VARIANTS if not args.only or v[0] in args.only])
    print(f"{tried - failed} caught, {failed} escaped")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
