#!/usr/bin/env python3
# ============================================================================
# plant_faults.py : draw, run and prove planted design faults
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

TABLE = Path("tests/cases/faults.tsv")
EQUIVALENT = Path("tests/cases/faults_equivalent.tsv")
COLUMNS = ("id", "file", "line", "original", "operator", "faulted", "check")
EQUIVALENT_COLUMNS = ("id", "method")

RTL_LIST = Path("rtl/files.f")
LPF = Path("constraints/rootcard.lpf")
CLOCKS = Path("flow/clocks.txt")
MAKEFILE = Path("Makefile")

# Each RTL fault is caught by the unit testbench of its folder; files that
# only the top-level testbench exercises are not drawn from.
RTL_CHECKS = (
    ("rtl/common/", "clock-unit"),
    ("rtl/clock/", "clock-unit"),
    ("rtl/lane/gear/", "unit-gear"),
    ("rtl/lane/core/", "unit-core"),
    ("rtl/regs/jtag_bridge.sv", "unit-regs"),
    ("rtl/regs/global_regs.sv", "unit-regs"),
)


def rtl_check(name):
    for prefix, check in RTL_CHECKS:
        if name.startswith(prefix):
            return check
    return None
SETTINGS_CHECK = "constraints-check"
BUILD_TARGET = "elaborate"
CHECK_TIMEOUT = 3600

# Stage folders copied into each faulted tree, so that unchanged stages are kept
# The synthesis folder carries the image variant that make was given.
if os.environ.get("IMAGE") == "bringup":
    VARIANT = "-bringup"
elif os.environ.get("TL_LINKS"):
    VARIANT = f"-tl{os.environ['TL_LINKS']}"
else:
    VARIANT = ""
SEED_FILE = Path("flow/seed.txt")


def seeded_stages(root):
    """Stage folders that a faulted copy starts from: synthesis, lint, and the committed seed's route."""
    stages = ["synth" + VARIANT, "lint", "lint-slang", "regions"]
    path = root / SEED_FILE
    if path.is_file():
        seeds = [line.strip() for line in path.read_text().splitlines() if line.strip()[:1].isdigit()]
        if seeds:
            stages.append(f"pnr{VARIANT}-seed{seeds[0]}")
    return stages


class FaultError(Exception):
    pass


# ============================================================================
# Fault operators
# ============================================================================
# Each operator maps the code part of a line to its faulted text, or None.
IDENT = r"[A-Za-z_][\w$]*(?:\.[A-Za-z_][\w$]*)*(?:\[[^\[\]]+\])*"
OPERAND = rf"(?:{IDENT}|\d+'[sS]?[dhb][0-9a-fA-F_]+|\d+)"
RE_IF = re.compile(r"\bif\s*\(")
RE_SWAP = re.compile(rf"(?<![\w$\].'])({OPERAND})\s*(-|<<|>>|<=|>=|<|>)\s*({OPERAND})(?![\w$\['(])")
RE_SIZED = re.compile(r"(?<![\w$])(\d+)'([dhb])([0-9a-fA-F_]+)\b")
RE_PLAIN = re.compile(r"(?<![\w$'.\[:])(\d+)(?![\w'.:\]])")
RE_INDEX = re.compile(r"([A-Za-z_][\w$]*)\[(\d+)\]")
RE_ASSIGN = re.compile(r"^(\s*(?:assign\s+)?[\w$.\[\]{}, :]+?\s*(?:<=|=)\s*)(.*)$")
RE_DECLARATION = re.compile(r"^\s*(module|input|output|inout|logic|wire|reg|bit|int|integer|parameter|localparam|"
                            r"typedef|import|package|endmodule|endpackage|function|endfunction|task|endtask|"
                            r"genvar|always_ff|always_comb|always|initial|`)\b")


def split_comment(text):
    index = text.find("//")
    return (text, "") if index < 0 else (text[:index], text[index:])


def balanced_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def invert_condition(code):
    match = RE_IF.search(code)
    if not match:
        return None
    open_index = match.end() - 1
    close_index = balanced_end(code, open_index)
    if close_index is None:
        return None
    condition = code[open_index + 1:close_index]
    return f"{code[:open_index + 1]}!({condition}){code[close_index:]}"


def expression_region(code):
    """Span of a line that holds an expression: an if condition, or the right side of = or <=."""
    match = RE_IF.search(code)
    if match:
        close_index = balanced_end(code, match.end() - 1)
        return (match.end(), close_index) if close_index is not None else None
    match = RE_ASSIGN.match(code)
    if match and not RE_DECLARATION.match(code):
        return len(match.group(1)), len(code)
    return None


def swap_operands(code):
    region = expression_region(code)
    if region is None:
        return None
    for match in RE_SWAP.finditer(code, *region):
        left, operator, right = match.groups()
        if left == right:
            continue
        return f"{code[:match.start()]}{right} {operator} {left}{code[match.end():]}"
    return None


def off_by_one(code):
    region = expression_region(code)
    if region is None:
        return None
    match = RE_SIZED.search(code, *region)
    if match:
        width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
        try:
            value = int(digits, {"d": 10, "h": 16, "b": 2}[base]) + 1
        except ValueError:
            return None
        if value >= 1 << width:
            value -= 2
        if value < 0:
            return None
        text = {"d": str(value), "h": format(value, "x"), "b": format(value, "b")}[base]
        return f"{code[:match.start()]}{width}'{base}{text}{code[match.end():]}"
    match = RE_PLAIN.search(code, *region)
    if match:
        return f"{code[:match.start()]}{int(match.group(1)) + 1}{code[match.end():]}"
    return None


def swap_bit_index(code):
    region = expression_region(code)
    if region is None:
        return None
    match = RE_INDEX.search(code, *region)
    if not match:
        return None
    index = int(match.group(2)) ^ 1
    return f"{code[:match.start()]}{match.group(1)}[{index}]{code[match.end():]}"


IO_SWAPS = {"LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVDS": "LVCMOS25"}
RE_IO_TYPE = re.compile(r"IO_TYPE=(\w+)")
RE_LPF_FREQUENCY = re.compile(r"^(\s*FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)(\s*MHZ.*)$", re.I)
RE_CLOCK_ROW = re.compile(r"^(\s*\S+\s+\S+\s+)([\d.]+)(\s+\S+\s*)$")


def change_io_standard(code):
    match = RE_IO_TYPE.search(code)
    if not match or match.group(1) not in IO_SWAPS or not code.lstrip().startswith("IOBUF"):
        return None
    return f"{code[:match.start(1)]}{IO_SWAPS[match.group(1)]}{code[match.end(1):]}"


def drop_locate(code):
    return "" if code.lstrip().startswith("LOCATE COMP") else None


def scale_frequency(code, factor):
    match = RE_LPF_FREQUENCY.match(code) or RE_CLOCK_ROW.match(code)
    if not match:
        return None
    value = float(match.group(2)) * factor
    return f"{match.group(1)}{value:g}{match.group(3)}"


DEVICE_SWAPS = (("--speed 7", "--speed 6"), ("--package CABGA554", "--package CABGA381"), ("--85k", "--45k"))


def change_device_option(code):
    for original, faulted in DEVICE_SWAPS:
        if original in code:
            return code.replace(original, faulted, 1)
    return None


RE_CONFIG_EDIT = re.compile(r"^(@?)sed\s+-e\s+'[^']*'\s+(\S+)\s*>\s*(\S+)\s*$")


def skip_config_edit(code):
    """A sed step that edits a configuration becomes a plain copy."""
    match = RE_CONFIG_EDIT.match(code.strip())
    if not match or "config" not in match.group(2).lower():
        return None
    return f"{match.group(1)}cat {match.group(2)} > {match.group(3)}"


def add_forbidden_option(code):
    if re.match(r"^PNR_OPTIONS\s*=", code):
        return code.rstrip() + " --timing-allow-fail"
    return None


RTL_OPERATORS = {
    "invert-condition": invert_condition,
    "swap-operands": swap_operands,
    "off-by-one": off_by_one,
    "swap-bit-index": swap_bit_index,
}
LPF_OPERATORS = {
    "change-io-standard": change_io_standard,
    "drop-locate": drop_locate,
    "raise-clock-constraint": lambda code: scale_frequency(code, 1.1),
    "lower-clock-constraint": lambda code: scale_frequency(code, 0.9),
}
CLOCK_OPERATORS = {
    "raise-clock-constraint": lambda code: scale_frequency(code, 1.1),
    "lower-clock-constraint": lambda code: scale_frequency(code, 0.9),
}
MAKE_OPERATORS = {
    "change-device-option": change_device_option,
    "add-forbidden-option": add_forbidden_option,
    "skip-config-edit": skip_config_edit,
}
OPERATORS = {**RTL_OPERATORS, **LPF_OPERATORS, **CLOCK_OPERATORS, **MAKE_OPERATORS}

# A skipped configuration edit only shows in the bitstream
OPERATOR_CHECKS = {"skip-config-edit": "pack"}


def apply_operator(operator, text):
    """Faulted text of a whole stored line, keeping any trailing comment."""
    function = OPERATORS[operator]
    if operator in RTL_OPERATORS:
        code, comment = split_comment(text)
        faulted = function(code)
        return None if faulted is None or faulted == code else faulted + comment
    code, comment = text.split("#", 1) if "#" in text and not text.startswith("#") else (text, None)
    faulted = function(code)
    if faulted is None or faulted == code:
        return None
    return faulted if comment is None or faulted == "" else f"{faulted}#{comment}"


# ============================================================================
# Table
# ============================================================================
@dataclass
class Row:
    id: str
    file: str
    line: int
    original: str
    operator: str
    faulted: str
    check: str

    def is_settings(self):
        return not self.file.startswith("rtl/")


TABLE_BANNER = ("# ============================================================================\n"
                "# faults.tsv : planted faults and the check expected to catch each\n"
                "# ============================================================================\n"
                "# Generated by scripts/plant_faults.py draw. Rows are only ever appended.\n")
EQUIVALENT_BANNER = ("# ============================================================================\n"
                     "# faults_equivalent.tsv : planted faults proved equivalent\n"
                     "# ============================================================================\n"
                     "# Generated by scripts/plant_faults.py prove. Rows are only ever appended.\n")


def tsv_rows(path):
    """Rows of a tab-separated table, comment lines and the header left out."""
    lines = [line.rstrip("\n") for line in path.read_text().splitlines() if not line.startswith("#")]
    return [line.split("\t") for line in lines[1:] if line], lines[0].split("\t") if lines else []


def read_table(root):
    path = root / TABLE
    if not path.is_file():
        return []
    fields_list, header = tsv_rows(path)
    if tuple(header) != COLUMNS:
        raise FaultError(f"{TABLE} does not start with the header {' '.join(COLUMNS)}")
    rows = []
    for fields in fields_list:
        if len(fields) != len(COLUMNS):
            raise FaultError(f"{TABLE}: row {fields[:1]} has {len(fields)} fields")
        rows.append(Row(fields[0], fields[1], int(fields[2]), fields[3], fields[4], fields[5], fields[6]))
    return rows


def read_equivalent(root):
    path = root / EQUIVALENT
    if not path.is_file():
        return {}
    fields_list, _ = tsv_rows(path)
    return {fields[0]: fields[1] for fields in fields_list}


def append_rows(root, path, columns, rows, banner):
    target = root / path
    new_file = not target.is_file()
    target.parent.mkdir(parents=True, exist_ok=True)
    with target.open("a") as handle:
        if new_file:
            handle.write(banner + "\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")


# ============================================================================
# Draw
# ============================================================================
def rtl_files(root):
    path = root / RTL_LIST
    if not path.is_file():
        raise FaultError(f"{RTL_LIST} is missing")
    files = []
    for raw in path.read_text().splitlines():
        token = raw.split("//")[0].split("#")[0].strip()
        if token.startswith("rtl/") and token.endswith(".sv") and (root / token).is_file():
            files.append(token)
    return files


def candidates(root):
    found = []
    for name in rtl_files(root):
        check = rtl_check(name)
        if check is None:
            continue
        in_block_comment = False
        for number, text in enumerate((root / name).read_text().splitlines(), 1):
            stripped = text.strip()
            if "/*" in stripped:
                in_block_comment = "*/" not in stripped
                continue
            if in_block_comment:
                in_block_comment = "*/" not in stripped
                continue
            if not stripped or stripped.startswith("//") or "\t" in stripped:
                continue
            for operator in RTL_OPERATORS:
                faulted = apply_operator(operator, stripped)
                if faulted is not None:
                    found.append((name, number, stripped, operator, faulted, check))
    settings = ((LPF, LPF_OPERATORS), (CLOCKS, CLOCK_OPERATORS), (MAKEFILE, MAKE_OPERATORS))
    for path, operators in settings:
        if not (root / path).is_file():
            continue
        for number, text in enumerate((root / path).read_text().splitlines(), 1):
            stripped = text.strip()
            if not stripped or stripped.startswith(("#", "//")) or "\t" in stripped:
                continue
            for operator in operators:
                faulted = apply_operator(operator, stripped)
                if faulted is not None:
                    check = OPERATOR_CHECKS.get(operator, SETTINGS_CHECK)
                    found.append((str(path), number, stripped, operator, faulted, check))
    return found


def pick(generator, pool):
    """A file first, then a line of it, then one of the operators that apply to the line."""
    name = generator.choice(sorted({c[0] for c in pool}))
    number = generator.choice(sorted({c[1] for c in pool if c[0] == name}))
    return generator.choice([c for c in pool if c[0] == name and c[1] == number])


def draw(root, count, seed, operator=None):
    rows = read_table(root)
    taken = {(row.file, row.line, row.operator) for row in rows}
    pool = [c for c in candidates(root) if (c[0], c[1], c[3]) not in taken]
    if operator is not None:
        if operator not in OPERATORS:
            raise FaultError(f"unknown operator {operator}")
        pool = [c for c in pool if c[3] == operator]
    if not pool:
        raise FaultError("no line is left to fault")
    generator = random.Random(seed)
    chosen = []
    need_settings = operator is None and (not any(row.is_settings() for row in rows) or count >= 3)
    if need_settings:
        settings_pool = [c for c in pool if not c[0].startswith("rtl/")]
        if not settings_pool:
            raise FaultError("no constraint or flow-settings line can be faulted")
        chosen.append(pick(generator, settings_pool))
    while len(chosen) < count:
        remaining = [c for c in pool if c not in chosen]
        if not remaining:
            break
        chosen.append(pick(generator, remaining))

    numbers = [int(row.id[1:]) for row in rows if row.id[1:].isdigit()]
    next_number = max(numbers, default=0) + 1
    new_rows = []
    for offset, (name, number, original, operator, faulted, check) in enumerate(chosen):
        new_rows.append((f"F{next_number + offset:03d}", name, number, original, operator, faulted, check))
    append_rows(root, TABLE, COLUMNS, new_rows, TABLE_BANNER)
    return new_rows


# ============================================================================
# Run
# ============================================================================
def tree_files(root):
    listed = subprocess.run(["git", "ls-files", "-co", "--exclude-standard", "-z"], cwd=root,
                            capture_output=True, check=True).stdout.decode().split("\0")
    return [name for name in listed if name and not name.startswith("build/") and (root / name).is_file()]


def copy_tree(root, target, files, build):
    if target.exists():
        shutil.rmtree(target)
    for name in files:
        destination = target / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(root / name, destination)
    (target / "build").mkdir(parents=True, exist_ok=True)
    for stage in seeded_stages(root):
        if (build / stage).is_dir():
            shutil.copytree(build / stage, target / "build" / stage)


def locate(lines, row):
    """Line index holding the row's original text, or None when it is gone."""
    if 0 < row.line <= len(lines) and lines[row.line - 1].strip() == row.original:
        return row.line - 1
    matches = [i for i, text in enumerate(lines) if text.strip() == row.original]
    if not matches:
        return None
    return min(matches, key=lambda i: abs(i + 1 - row.line))


def apply_fault(tree, row):
    path = tree / row.file
    lines = path.read_text().split("\n")
    index = locate(lines, row)
    if index is None:
        return None
    indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row.faulted if row.faulted else ""
    path.write_text("\n".join(lines))
    return index + 1


def run_make(tree, target, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["make", "--no-print-directory", "-C", str(tree), target],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, time.time() - start


def run_row(tree, row, work, timeout):
    line = apply_fault(tree, row)
    if line is None:
        return "void", "line gone"
    moved = "" if line == row.line else f" (now line {line})"
    if row.file.startswith("rtl/"):
        status, _ = run_make(tree, BUILD_TARGET, work / f"{row.id}-build.log", timeout)
        if status != 0:
            return "void", "does not build" + moved
    status, seconds = run_make(tree, row.check, work / f"{row.id}.log", timeout)
    if status is None:
        return "failed", f"{row.check} timed out after {timeout} s" + moved
    if status != 0:
        return "passed", f"{row.check} caught it in {seconds:.0f} s" + moved
    return "failed", f"{row.check} passed with the fault" + moved


def table_committed(root):
    inside = subprocess.run(["git", "rev-parse", "--is-inside-work-tree"], cwd=root, capture_output=True)
    if inside.returncode != 0:
        raise FaultError("the tree is not a git work tree, so the table cannot be shown committed")
    tracked = subprocess.run(["git", "ls-files", "--error-unmatch", str(TABLE)], cwd=root, capture_output=True)
    changed = subprocess.run(["git", "status", "--porcelain", "--", str(TABLE)], cwd=root,
                             capture_output=True, text=True).stdout.strip()
    if tracked.returncode != 0 or changed:
        raise FaultError(f"{TABLE} must be committed before it is run")


def run(root, work, build, ids, timeout, keep, jobs):
    table_committed(root)
    rows = read_table(root)
    if ids:
        rows = [row for row in rows if row.id in ids]
    if not rows:
        raise FaultError(f"{TABLE} holds no rows to run")
    equivalent = read_equivalent(root)
    files = tree_files(root)
    work.mkdir(parents=True, exist_ok=True)

    baseline = {}
    for check in sorted({row.check for row in rows if row.id not in equivalent}):
        tree = work / f"baseline-{check}"
        copy_tree(root, tree, files, build)
        status, seconds = run_make(tree, check, work / f"baseline-{check}.log", timeout)
        baseline[check] = status == 0
        print(f"baseline {check}: {'passes' if status == 0 else 'FAILS'} on the unfaulted tree ({seconds:.0f} s)",
              flush=True)
        if not keep:
            shutil.rmtree(tree)

    def one(row):
        if row.id in equivalent:
            return row, "equivalent", equivalent[row.id]
        if not baseline.get(row.check):
            return row, "failed", f"{row.check} fails without the fault"
        tree = work / row.id
        copy_tree(root, tree, files, build)
        result, note = run_row(tree, row, work, timeout)
        print(f"{row.id} {row.file}:{row.line}: {result} ({note})", flush=True)
        if not keep:
            shutil.rmtree(tree, ignore_errors=True)
        return row, result, note

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(one, rows))


def report(outcomes):
    print()
    print(f"{'id':<6} {'file:line':<34} {'operator':<24} {'check':<18} {'result':<11} note")
    for row, result, note in outcomes:
        where = f"{row.file}:{row.line}"
        print(f"{row.id:<6} {where:<34} {row.operator:<24} {row.check:<18} {result:<11} {note}")
    passed = sum(1 for _, result, _ in outcomes if result == "passed")
    failed = sum(1 for _, result, _ in outcomes if result == "failed")
    caught_settings = any(result == "passed" and row.is_settings() for row, result, _ in outcomes)
    if passed < 3 or not caught_settings:
        print("the run needs at least three caught faults, one of them in constraints or flow settings")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return failed


# ============================================================================
# Prove equivalence of an RTL fault
# ============================================================================
ELABORATE_SCRIPT = ("read_slang -v {cells} -f rtl/files.f --top {top}; prep -flatten -top {top}; "
                    "rename {top} {name}; write_rtlil {output}")
EQUIVALENCE_SCRIPT = ("read_rtlil {gold}; read_rtlil -overwrite {gate}; equiv_make gold gate equiv; "
                      "hierarchy -top equiv; equiv_simple -seq 8; equiv_induct -seq 8; equiv_status -assert")


def yosys(script, cwd, log, timeout):
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], cwd=cwd, capture_output=True,
                                timeout=timeout, env={**os.environ, "TMPDIR": "/tmp"})
    except subprocess.TimeoutExpired:
        return False
    return result.returncode == 0


def prove(root, row_id, work, build, top, timeout):
    rows = {row.id: row for row in read_table(root)}
    if row_id not in rows:
        raise FaultError(f"{row_id} is not in {TABLE}")
    row = rows[row_id]
    if row_id in read_equivalent(root):
        raise FaultError(f"{row_id} is already listed as equivalent")
    if not row.file.startswith("rtl/"):
        raise FaultError(f"{row_id} is not an RTL fault; only RTL faults can be proved equivalent")
    tree = work / f"prove-{row_id}"
    copy_tree(root, tree, tree_files(root), build)
    if apply_fault(tree, row) is None:
        raise FaultError(f"{row_id}: line gone")
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    cells = f"{cells}/ecp5/cells_bb.v"
    work = work.resolve()
    gold, gate, log = work / f"prove-{row_id}-gold.il", work / f"prove-{row_id}-gate.il", work / f"prove-{row_id}.log"
    proved = (yosys(ELABORATE_SCRIPT.format(cells=cells, top=top, name="gold", output=gold), root, log, timeout)
              and yosys(ELABORATE_SCRIPT.format(cells=cells, top=top, name="gate", output=gate), tree, log, timeout)
              and yosys(EQUIVALENCE_SCRIPT.format(gold=gold, gate=gate), work, log, timeout))
    shutil.rmtree(tree, ignore_errors=True)
    if not proved:
        print(f"{row_id}: equivalence not proved (see {log}); the row stays live")
        return 1
    append_rows(root, EQUIVALENT, EQUIVALENT_COLUMNS,
                [(row_id, "yosys equiv_simple and equiv_induct -seq 8 on the flattened design")], EQUIVALENT_BANNER)
    print(f"{row_id}: proved equivalent and listed in {EQUIVALENT}; draw another fault")
    return 0


# ============================================================================
# Command line
# ============================================================================
def main(argv=None):
    parser = argparse.ArgumentParser(description="Planted faults: draw rows, run them, prove equivalence.")
    parser.add_argument("--root", default=".", help="repository root")
    parser.add_argument("--work", default="build/faults", help="folder for the faulted copies")
    parser.add_argument("--build", default="build", help="build folder whose stages seed each copy")
    verbs = parser.add_subparsers(dest="verb", required=True)
    draw_parser = verbs.add_parser("draw", help="append new rows to the table")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--operator", help="draw only among lines that this operator applies to")
    run_parser = verbs.add_parser("run", help="run every row against its check")
    run_parser.add_argument("--id", action="append", default=[], help="run only these rows")
    run_parser.add_argument("--timeout", type=int, default=CHECK_TIMEOUT)
    run_parser.add_argument("--keep", action="store_true", help="keep the faulted copies")
    run_parser.add_argument("--jobs", type=int, default=1, help="rows run side by side")
    prove_parser = verbs.add_parser("prove", help="prove an RTL fault equivalent and list it")
    prove_parser.add_argument("id")
    prove_parser.add_argument("--top", default="rootcard_top")
    prove_parser.add_argument("--timeout", type=int, default=CHECK_TIMEOUT)
    args = parser.parse_args(argv)

    root = Path(args.root).resolve()
    work = Path(args.work) if Path(args.work).is_absolute() else root / args.work
    build = Path(args.build) if Path(args.build).is_absolute() else root / args.build
    try:
        if args.verb == "draw":
            if args.count < 1:
                raise FaultError("--count must be at least 1")
            for row in draw(root, args.count, args.seed, args.operator):
                print("\t".join(str(field) for field in row))
            return 0
        if args.verb == "run":
            outcomes = run(root, work, build, set(args.id), args.timeout, args.keep, max(1, args.jobs))
            return 1 if report(outcomes) else 0
        return prove(root, args.id, work, build, args.top, args.timeout)
    except FaultError as error:
        print(f"plant_faults: {error}", file=sys.stderr)
        if args.verb == "run":
            print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
