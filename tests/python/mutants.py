# ============================================================================
# mutants.py : broken model variants that every test must catch
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PACKAGE = ROOT / "model" / "python" / "rootcard_model"
TESTS = ROOT / "tests" / "python"

# file, text, replacement
MUTANTS = [
    ("crc.py", "out.append(_reverse8((result >> (8 * k)) & 0xFF))",
     "out.append((result >> (8 * k)) & 0xFF)"),
    ("crc.py", "    remainder = mask\n", "    remainder = 0\n"),
    ("crc.py", "CRC16_POLY = 0x100B", "CRC16_POLY = 0x1021"),
    ("framing.py", "return bytes([(space << 7)", "return bytes([(space << 6)"),
    ("framing.py", "    while len(symbols) % LANES:", "    while len(symbols) % LANES == 1:"),
    ("framing.py", "return crc32_field(sequence_bytes(space, sequence) + tlp)",
     "return crc32_field(sequence_bytes(0, sequence) + tlp)"),
    ("framing.py", "return (space << 15) |", "return (space << 14) |"),
    ("framing.py", "((header_credits & 0xFF) << 14)", "((header_credits & 0xFF) << 16)"),
    ("framing.py", "DLLP_AOS_EXTEND = 0x30", "DLLP_AOS_EXTEND = 0x31"),
    ("framing.py", "return [symbols[lane::LANES] for lane in range(LANES)]",
     "return [symbols[(lane + 1) % LANES::LANES] for lane in range(LANES)]"),
    ("tlp.py", "dw0 |= (1 << 15) |", "dw0 |= (0 << 15) |"),
    ("tlp.py", "(tlp.last_be << 4) | tlp.first_be", "(tlp.first_be << 4) | tlp.last_be"),
    ("tlp.py", "return self.address >= 1 << 32", "return self.address > 1 << 32"),
    ("tlp.py", "TRAFFIC_CLASS = {0: 0, 1: 7}", "TRAFFIC_CLASS = {0: 0, 1: 1}"),
    ("tlp.py", "length_field = tlp.length & 0x3FF", "length_field = tlp.length & 0x7FF"),
    ("tlp.py", "(tlp.status << 13)", "(tlp.status << 12)"),
    ("tlp.py", "count = tlp.byte_count & 0xFFF", "count = tlp.byte_count & 0x1FFF"),
    ("tlp.py", "    masked[2] |= 0x40\n", ""),
    ("tlp.py", "covered = header_bytes(tlp) + payload_bytes(tlp)",
     "covered = header_bytes(tlp)"),
    ("tlp.py", "return length * 4 - low - (3 - high)", "return length * 4 - low"),
    ("tlp.py", "return (self.length + 3) // 4 if self.with_data else 0",
     "return self.length // 4 if self.with_data else 0"),
    ("tlp.py", "return (self.length + 3) // 4 if self.with_data else 0",
     "return (self.length + 3) // 4"),
    ("split.py", "return first_dw, 1, first_be & last_be, 0", "return first_dw, 1, first_be, 0"),
    ("split.py", "cut = min(end, (address // max_payload + 1) * max_payload)",
     "cut = min(end, address + max_payload)"),
    ("split.py", "cut = min(end, (address // max_payload + 1) * max_payload)",
     "cut = min(end, (address // (max_payload // 2) + 1) * (max_payload // 2))"),
    ("split.py", "first_be, last_be = (tlp.first_be if first else tlp.last_be), 0",
     "first_be, last_be = (tlp.first_be if first else 0xF), 0"),
    ("split.py", "limit = ((lower & ~3) + max_payload) // RCB * RCB",
     "limit = lower + max_payload"),
    ("split.py", "limit = ((lower & ~3) + max_payload) // RCB * RCB",
     "limit = ((lower & ~3) + 128) // RCB * RCB"),
    ("split.py", "byte_count=remaining_request,", "byte_count=tlp.byte_count,"),
    ("split.py", "if tlp.kind != COMPLETION or not tlp.with_data:",
     "if tlp.kind != COMPLETION:"),
    ("credits.py", "self.header = None if header == 0 else header", "self.header = header"),
    ("credits.py", "self.data is None or self.data >= data", "self.data is None or self.data > data"),
    ("credits.py", "        if not self.fits(header, data):\n            raise",
     "        if False:\n            raise"),
    ("credits.py", "HEADER_LIMIT = 128", "HEADER_LIMIT = 129"),
    ("egress.py", "if not self.credits[vc][kind].fits(*credit_need(entry.pieces[0])):",
     "if not self.credits[vc][kind].fits(*credit_need(entry.transfer)):"),
    ("egress.py", "if not self.credits[vc][kind].fits(*credit_need(entry.pieces[0])):",
     "if not self.credits[0][kind].fits(*credit_need(entry.pieces[0])):"),
    ("egress.py", "if best is None or entry.order < best[0].order:", "if best is None:"),
    ("egress.py", "if best is None or entry.order < best[0].order:",
     "if best is None or (entry.order < best[0].order and best[1] != NONPOSTED):"),
    ("egress.py", """            if not self.credits[vc][kind].fits(*credit_need(entry.pieces[0])):
                continue""", """            if not self.credits[vc][kind].fits(*credit_need(entry.pieces[0])):
                return None"""),
    ("egress.py", "if kind != POSTED and self.granted_posted[vc] < entry.epoch:", "if False:"),
    ("egress.py", "            entry = queue[0]\n", "            entry = queue[-1]\n"),
    ("egress.py", "            self.committed_posted[vc] += 1",
     "            self.committed_posted[vc] += len(pieces)"),
    ("egress.py", "            epoch = self.committed_posted[vc]\n        else:",
     "            epoch = sum(self.committed_posted)\n        else:"),
    ("egress.py", """            self.queues[vc][kind].popleft()
            if kind == POSTED:
                self.granted_posted[vc] += 1""", """            self.queues[vc][kind].popleft()
        if kind == POSTED:
            self.granted_posted[vc] += 1"""),
    ("egress.py", "RESET_WEIGHTS = (1, 8)", "RESET_WEIGHTS = (1, 4)"),
    ("egress.py", "        self.run = self.weights[0]\n", "        self.run = 0\n"),
    ("egress.py", "if self.run < self.weights[self.last_vc]:", "if self.run <= self.weights[self.last_vc]:"),
    ("egress.py", "frame_tlp(vc, self.sequence[vc], tlp_bytes(piece))",
     "frame_tlp(vc, self.sequence[0], tlp_bytes(piece))"),
    ("egress.py", "self.sequence[vc] = (self.sequence[vc] + 1) % 4096",
     "self.sequence[vc] = (self.sequence[vc] + 1) % 8192"),
    ("egress.py", "        self.sequence = [0, 0]\n",
     "        self.sequence = getattr(self, 'sequence', [0, 0])\n"),
    ("egress.py", "aborts.append(error_completion(entry.transfer, STATUS_CA))",
     "aborts.append(error_completion(entry.transfer, STATUS_UR))"),
    ("egress.py", """        if vc == 1:
            self.release(piece.source)
        return True""", """        return True"""),
    ("egress.py", """                        if vc == 1:
                            self.release(entry.transfer.source)""", """                        pass"""),
    ("egress.py", """        for entry in self.table.values():
            if not entry.dead:
                request""", """        for entry in self.table.values():
            if False:
                request"""),
    ("egress.py", "                    if kind == NONPOSTED:\n                        if not entry.dead:",
     "                    if False:\n                        if not entry.dead:"),
    ("egress.py", """        for entry in self.queues[0][NONPOSTED] + self.queues[1][NONPOSTED]:
            if is_dead""", """        for entry in ():
            if is_dead"""),
    ("crossbar.py", "    return 0 if port == HOST else port + 1",
     "    return 0 if port == HOST else port"),
    ("crossbar.py", "if port is not None and port == transfer.source and", "if False and"),
    ("crossbar.py", "return bus_port(transfer.address >> 48)", "return bus_port(transfer.address >> 32)"),
    ("crossbar.py", "entry.lower_address = (lower + byte_count) & 0x7F",
     "entry.lower_address = lower & 0x7F"),
    ("crossbar.py", 'self.counters["unexpected_completion"] += 1',
     'self.counters["unexpected_completion"] += 0'),
    ("crossbar.py", "            if self.vc1_busy[source]:", "            if False:"),
    ("crossbar.py", "            if self.vc1_busy[source]:", "            if any(self.vc1_busy):"),
    ("crossbar.py", """            if transfer.kind == NONPOSTED:
                self.counters["unsupported"] += 1
                self._deliver(error_completion(transfer, STATUS_UR))
                return
            if transfer.kind != POSTED""", """            if False:
                self.counters["unsupported"] += 1
                self._deliver(error_completion(transfer, STATUS_UR))
                return
            if transfer.kind != POSTED"""),
    ("crossbar.py", "if transfer.kind != POSTED or transfer.length > 1:",
     "if transfer.kind != POSTED or transfer.length > 2:"),
    ("crossbar.py", "other.mark_dead(lambda requester: bus_port(requester) == port)",
     "other.mark_dead(lambda requester: bus_port(requester) != port)"),
    ("crossbar.py", "            entry.outstanding -= byte_count\n", ""),
    ("crossbar.py", """        if entry.dead:
            self.counters""", """        if False:
            self.counters"""),
    ("crossbar.py", "return any(link.dead_match(transfer.requester, transfer.tag) for link in self.links)",
     "return False"),
    ("crossbar.py", "        self.vc1_waiting[port].clear()\n",
     "        self.vc1_waiting[port].clear()\n        self.vc1_busy[port] = False\n"),
    ("crossbar.py", "key=lambda item: (item[0] - last - 1) % PORTS)", "key=lambda item: item[0])"),
    ("crossbar.py", "last = self.last_input.get((port, vc, kind), PORTS - 1)",
     "last = self.last_input.get((port, vc, POSTED), PORTS - 1)"),
    ("crossbar.py", "if transfer.kind != POSTED and transfer.vc in posted_ahead:", "if False:"),
    ("crossbar.py", "                self.host_sink(transfer)\n", "                pass\n"),
    ("host.py", "ETHERTYPE = 0x88B5", "ETHERTYPE = 0x88B6"),
    ("host.py", "((self.last_be & 0xF) << 12) | ((self.first_be & 0xF) << 8)",
     "((self.first_be & 0xF) << 12) | ((self.last_be & 0xF) << 8)"),
    ("host.py", "    if count % 4:\n", "    if False:\n"),
    ("host.py", "    if count > len(payload):\n", "    if False:\n"),
    ("host.py", "        if frame.sequence != self.expected[frame.kind]:", "        if False:"),
    ("host.py", "        self.host_back, self.host_tack = frame.back, frame.tack\n", ""),
    ("host.py", "in_space = (kind == TRIGGER_RECORD) == (space == TRIGGER)", "in_space = True"),
    ("host.py", "self.registers.write(record.words[0] & 0xFFFC, record.words[1])",
     "self.registers.write(record.words[0], record.words[1])"),
    ("host.py", "first_be=record.first_be, last_be=record.last_be,",
     "first_be=record.last_be, last_be=record.first_be,"),
    ("host.py", "((byte_count & 0xFFF) << 16)", "((byte_count & 0xFFF) << 15)"),
    ("host.py", "cause = CAUSE_UR if completion.status == STATUS_UR else CAUSE_CA",
     "cause = CAUSE_UR"),
    ("host.py", "if crosses or record.tag in self.reads:", "if record.tag in self.reads:"),
    ("host.py", "MAX_READS = 4", "MAX_READS = 5"),
    ("host.py", """                    if record.kind == TRIGGER_RECORD:
                        self._trigger(record)
                    elif waiting""", """                    if record.kind == TRIGGER_RECORD and not waiting:
                        self._trigger(record)
                    elif waiting"""),
    ("host.py", "address=((target >> 16) << 48) | number", "address=(target << 48) | number"),
    ("host.py", "        if target & 0xFF != MESSAGE_CODE:", "        if False:"),
    ("host.py", "((transfer.requester << 16) | MESSAGE_CODE,", "(transfer.requester << 16,"),
    ("host.py", "            if age >= TIMEOUT_LATEST:", "            if age > TIMEOUT_LATEST:"),
    ("host.py", "            elif age >= TIMEOUT_EARLIEST:", "            elif False:"),
    ("host.py", "        while self.next_tag in held:", "        while False:"),
    ("host.py", "                self.timed_out[read.request_tag] = read.issued\n", ""),
    ("host.py", "            if completion.requester == 0 and completion.tag in self.timed_out and ends:",
     "            if False:"),
    ("host.py", "length=length, requester=0, tag=request_tag,",
     "length=length, requester=0, tag=record.tag,"),
    ("host.py", "            if age >= RELEASE_LATEST:", "            if False:"),
    ("host.py", "if frame.kind == TRIGGER and len(frame.payload) != 16:",
     "if frame.kind == TRIGGER and len(frame.payload) != 12:"),
    ("host.py", "        if frame.sequence != sequence[frame.kind]:", "        if False:"),
    ("host.py", 'words = [data[k:k + 4].hex().upper() for k in range(0, len(data), 4)]',
     'words = [data[k:k + 4].hex() for k in range(0, len(data), 4)]'),
    ("host.py", "frame[4].append(host_record(name, fields))",
     "frame[4].insert(0, host_record(name, fields))"),
    ("host.py", "        bridge.advance(cycle)\n        frame = None\n", "        frame = None\n"),
    ("host.py", "                elif frame is None:\n", "                elif False:\n"),
    ("host.py", """        print(f"{args.stimulus}: {error}", file=sys.stderr)
        return 1""", """        print(f"{args.stimulus}: {error}", file=sys.stderr)
        return 0"""),
    ("stimulus.py", 'words = text.split("#", 1)[0].split()', "words = text.split()"),
    ("stimulus.py", "    if name not in EVENTS:\n", "    if False:\n"),
    ("stimulus.py", "if len(positional) != len(names):", "if len(positional) > len(names):"),
    ("stimulus.py", """    except ValueError as error:
        raise StimulusError(f"line {line}: {error}") from None""", """    except KeyError as error:
        raise StimulusError(f"line {line}: {error}") from None"""),
    ("stimulus.py", "unknown = set(named) - set(OPTIONAL.get(name, ()))", "unknown = set()"),
    ("stimulus.py", "if last_cycle is not None and event.cycle < last_cycle:",
     "if last_cycle is not None and event.cycle < last_cycle - 1:"),
    ("stimulus.py", "        elif transfers_started:\n", "        elif False:\n"),
    ("stimulus.py", 'if fields.get("kind", "P") not in KINDS:', "if False:"),
    ("stimulus.py", "if kind == NONPOSTED and address // 4096 != (address + byte_count - 1) // 4096:",
     "if False:"),
    ("__main__.py", """        print(f"{args.stimulus}: {error}", file=sys.stderr)
        return 1""", """        print(f"{args.stimulus}: {error}", file=sys.stderr)
        return 0"""),
    ("__main__.py", "    except (OSError, StimulusError) as error:", "    except StimulusError as error:"),
]

RESULT = re.compile(r"^(FAIL|ERROR): (\S+) \(([\w.]+)\)", re.MULTILINE)


def all_tests():
    sys.path.insert(0, str(TESTS))
    suite = unittest.defaultTestLoader.discover(str(TESTS), top_level_dir=str(TESTS))
    names = set()

    def walk(item):
        if isinstance(item, unittest.TestSuite):
            for child in item:
                walk(child)
        else:
            names.add(item.id())
    walk(suite)
    return names


def run_suite(model_path):
    environment = dict(os.environ, ROOTCARD_MODEL_PATH=str(model_path),
                       PYTHONDONTWRITEBYTECODE="1")
    try:
        result = subprocess.run(
            [sys.executable, "-m", "unittest", "discover", "-s", str(TESTS), "-t", str(TESTS)],
            cwd=ROOT, env=environment, capture_output=True, text=True, check=False,
            timeout=120)
    except subprocess.TimeoutExpired:
        return None, set(), "timed out"
    failed = {match.group(3) for match in RESULT.finditer(result.stderr)}
    return result.returncode, failed, result.stderr


def run_mutant(index, workdir):
    file_name, text, replacement = MUTANTS[index]
    model_path = workdir / f"mutant{index:02d}"
    shutil.copytree(PACKAGE, model_path / "rootcard_model",
                    ignore=shutil.ignore_patterns("__pycache__"))
    target = model_path / "rootcard_model" / file_name
    source = target.read_text()
    if source.count(text) != 1:
        return index, None, f"text found {source.count(text)} times in {file_name}"
    target.write_text(source.replace(text, replacement))
    code, failed, output = run_suite(model_path)
    if code is None:
        return index, None, "timed out"
    if code != 0 and not failed:
        return index, None, "suite failed without naming a test:\n" + output[-2000:]
    return index, failed, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    tests = all_tests()
    code, failed, output = run_suite(PACKAGE.parent)
    if code != 0:
        print(output, file=sys.stderr)
        print("mutants: the unchanged model fails its tests", file=sys.stderr)
        return 1

    lines = []
    problems = 0
    caught = set()
    with tempfile.TemporaryDirectory() as directory, ThreadPoolExecutor(args.jobs) as pool:
        results = pool.map(lambda index: run_mutant(index, Path(directory)),
                           range(len(MUTANTS)))
        for index, failed, note in sorted(results):
            file_name, text, _ = MUTANTS[index]
            label = f"{index:2d} {file_name:12s} {text.strip().splitlines()[0][:60]}"
            if failed is None:
                problems += 1
                lines.append(f"{label}\n   BROKEN {note}")
            elif not failed:
                problems += 1
                lines.append(f"{label}\n   SURVIVED")
            else:
                caught |= failed
                lines.append(f"{label}\n   caught by {len(failed)}: {', '.join(sorted(failed)[:3])}")

    never = sorted(tests - caught)
    for name in never:
        problems += 1
        lines.append(f"never failed: {name}")
    lines.append(f"{len(MUTANTS)} mutants, {len(tests)} tests, {len(tests) - len(never)} "
                 f"tests caught a mutant, {problems} problems")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
