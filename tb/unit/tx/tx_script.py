# ============================================================================
# tx_script.py : stimulus and expected TLPs for one transmit assembler
# ============================================================================
"""Turn a reference model stimulus into the script of one egress link.

The reference model is run twice. Its command line writes the expected link
streams, from which the header, payload and ECRC words of every TLP are cut.
A second run in this process records every call that the crossbar makes on
the egress link under test (link events, credits and committed transfers),
step by step, and writes them as the testbench script.
"""

import argparse
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model" / "python"))

from rootcard_model.crc import crc32_field  # noqa: E402
from rootcard_model.framing import END, PAD, STP, sequence_bytes  # noqa: E402
from rootcard_model.recording import KIND_CODE, ScriptError, descriptor  # noqa: E402
from rootcard_model.recording import record as record_links  # noqa: E402
from rootcard_model.tlp import COMPLETION, NONPOSTED, POSTED, tlp_bytes  # noqa: E402

# Payload rings of the assembler: (memory, first word, words). Every VC1
# transfer owns the slot of its queue pointer, which wraps at twice the
# queue depth, whether it carries data or not.
RINGS = {(0, POSTED): (0, 0, 1024), (0, COMPLETION): (1, 0, 1024),
         (1, POSTED): (2, 0, 16), (1, COMPLETION): (2, 16, 8)}

# The descriptor store, two 64-bit code words an entry: VC0 entries at
# kind * 16 + index, VC1 entries at 48 + (base, depth) of their kind
STORE = 3
STORE_QUEUE_DEPTH = 16
STORE_VC1 = {0: (48, 8), 1: (56, 4), 2: (60, 4)}


def record(stimulus_text, link):
    recording = record_links(stimulus_text)
    return recording.view(link), recording.crossbar


# ============================================================================
# Expected words from the model's link stream
# ============================================================================
def expected_from_stream(path):
    """(channel, words) of every TLP in the model's linkN.tlp."""
    result = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        channel, sequence, count = int(fields[0]), int(fields[1]), int(fields[2])
        symbols = [int(text, 16) for text in fields[3:]]
        if len(symbols) != count or symbols[0] != STP:
            raise ScriptError(f"{path}:{number}: malformed TLP line")
        end = max(index for index, symbol in enumerate(symbols) if symbol == END)
        if any(symbol != PAD for symbol in symbols[end + 1:]):
            raise ScriptError(f"{path}:{number}: symbols after END are not PAD")
        body = bytes(symbols[1:end])
        if body[:2] != sequence_bytes(channel, sequence):
            raise ScriptError(f"{path}:{number}: sequence field does not match")
        tlp = body[2:-4]
        if crc32_field(body[:-4]) != body[-4:]:
            raise ScriptError(f"{path}:{number}: LCRC does not match")
        if len(tlp) % 4:
            raise ScriptError(f"{path}:{number}: TLP is not whole words")
        result.append((channel, [int.from_bytes(tlp[i:i + 4], "big")
                                 for i in range(0, len(tlp), 4)]))
    return result


def words_of(data):
    return [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]


# ============================================================================
# ECC injection
# ============================================================================
def ring_layout(recorder):
    """Ring span of every transfer taken into a queue, in commit order."""
    position = defaultdict(int)
    spans = {}
    up = False
    for step in recorder.steps:
        for item in step:
            if item[0] == "linkup":
                up = True
            elif item[0] == "linkdown":
                up = False
                position.clear()
            elif item[0] == "transfer":
                transfer, accepted = item[1], item[2]
                if not accepted or transfer.kind == NONPOSTED:
                    continue
                memory, base, size = RINGS[(transfer.vc, transfer.kind)]
                if transfer.vc == 1:
                    words = 1
                elif transfer.with_data:
                    words = (len(transfer.data) + 1) // 2
                else:
                    continue
                start = position[(transfer.vc, transfer.kind)]
                spans[transfer.ident] = (memory, base, size, start, words)
                position[(transfer.vc, transfer.kind)] = (start + words) % size
    return spans


def piece_offsets(link):
    """DW offset of every sent piece within its transfer."""
    offsets = []
    done = defaultdict(int)
    for sent in link.stream:
        piece = sent.piece
        offsets.append(done[piece.ident])
        done[piece.ident] += len(piece.data)
    return offsets


def apply_injections(injections, recorder, link, expected):
    spans = ring_layout(recorder)
    offsets = piece_offsets(link)
    corrected = poisoned = 0
    for injection in injections:
        hits = [(ident, span) for ident, span in spans.items()
                if span[0] == injection["memory"]
                and 0 <= (injection["word"] - span[1] - span[3]) % span[2] < span[4]]
        if len(hits) != 1:
            raise ScriptError(f"injection {injection} hits {len(hits)} transfers")
        ident, (_, base, size, start, _) = hits[0]
        first_dw = 2 * ((injection["word"] - base - start) % size)
        data_bits = [bit for bit in injection["bits"] if bit < 64]
        for index, sent in enumerate(link.stream):
            piece = sent.piece
            if piece.ident != ident:
                continue
            low, high = offsets[index], offsets[index] + len(piece.data)
            if high <= first_dw or low >= first_dw + 2:
                continue
            if len(injection["bits"]) == 1:
                corrected += 1
                continue
            poisoned += 1
            data = list(piece.data)
            for bit in data_bits:
                dw = first_dw + bit // 32 - low
                if 0 <= dw < len(data):
                    data[dw] ^= 1 << (bit % 32)
            changed = piece.with_(poisoned=True, data=tuple(data))
            expected[index] = (sent.vc, words_of(tlp_bytes(changed)))
    return corrected, poisoned


def parse_injection(text):
    try:
        step, memory, word, bits = text.split(":")
        result = {"step": int(step), "memory": int(memory), "word": int(word, 0),
                  "bits": [int(bit) for bit in bits.split(",")]}
    except ValueError:
        raise argparse.ArgumentTypeError(f"bad injection '{text}'") from None
    width = 128 if result["memory"] == STORE else 72
    if not 1 <= len(result["bits"]) <= 2 or any(not 0 <= b < width for b in result["bits"]):
        raise argparse.ArgumentTypeError(f"injection '{text}' needs one or two bits "
                                         f"0..{width - 1}")
    return result


# ============================================================================
# Descriptor store injection
# ============================================================================
def store_entries(recorder):
    """(step, store address, transfer) of every transfer taken into a queue."""
    entries = []
    count = defaultdict(int)
    for number, step in enumerate(recorder.steps):
        for item in step:
            if item[0] == "linkdown":
                count.clear()
            elif item[0] == "transfer" and item[2]:
                vc, kind = item[1].vc, KIND_CODE[item[1].kind]
                if vc == 0:
                    address = kind * STORE_QUEUE_DEPTH + count[vc, kind] % STORE_QUEUE_DEPTH
                else:
                    base, depth = STORE_VC1[kind]
                    address = base + count[vc, kind] % depth
                entries.append((number, address, item[1]))
                count[vc, kind] += 1
    return entries


def store_injections(injections, recorder, link, expected):
    """Adjust the expectation for hits in the descriptor store.

    Every read of a hit entry after the hit counts one correction: its head
    fetch, unless it was already the queue head when hit, and one grant read
    for every piece. A double-bit error stops the assembler at the first
    such read. The TLPs of the entry are then never sent, and the entry is
    discarded when the link goes down, which the stimulus must do in a
    later step. The stimulus must also keep every other TLP of the model
    ahead of that read. The entry is discarded at the flush only while it is
    still queued, and the model discards it only if it has not sent it.
    """
    entries = store_entries(recorder)
    downs = [number for number, step in enumerate(recorder.steps)
             if any(item[0] == "linkdown" for item in step)]
    corrected = failed = discarded = 0
    dropped = set()
    for injection in injections:
        if injection["memory"] != STORE:
            continue
        step = injection["step"]
        hits = [entry for entry in entries
                if entry[1] == injection["word"] and entry[0] <= step
                and not any(entry[0] < down <= step for down in downs)]
        if not hits:
            raise ScriptError(f"injection {injection} hits no stored descriptor")
        committed, address, transfer = hits[-1]
        end = next((down for down in downs if down > step), len(recorder.steps))

        def done_by(other, number):
            sent = [item.piece for item in link.stream[:recorder.sent_after[number]]
                    if item.piece.ident == other.ident]
            if not other.with_data:
                return len(sent) > 0
            return sum(len(piece.data) for piece in sent) >= len(other.data)

        earlier = [other for number, other_address, other in entries
                   if committed >= number and other.kind == transfer.kind
                   and other.vc == transfer.vc and other.ident < transfer.ident
                   and not any(number < down <= committed for down in downs)]
        head_step = next((number for number in range(committed, end)
                          if all(done_by(other, number) for other in earlier)), None)
        first = recorder.sent_after[step]
        last = recorder.sent_after[end - 1]
        later = [index for index in range(first, last)
                 if link.stream[index].piece.ident == transfer.ident]
        fetch_reads = 1 if head_step is not None and head_step > step else 0

        halves = {bit // 64 for bit in injection["bits"]}
        if len(halves) == len(injection["bits"]):
            corrected += fetch_reads + len(later)
            continue
        if fetch_reads + len(later) == 0:
            raise ScriptError(f"injection {injection} is never read")
        # A grant pops the entry at its last piece, and a TLP granted but not
        # yet started is not counted when the link goes down
        failed += 1
        dropped.update(later)
        if transfer.kind != NONPOSTED:
            if fetch_reads:
                kept = True
            else:
                upto = [item.piece for item in link.stream[:later[0] + 1]
                        if item.piece.ident == transfer.ident]
                kept = transfer.with_data and sum(len(piece.data) for piece in upto) < len(
                    transfer.data)
            discarded += int(kept) - int(not done_by(transfer, end - 1))
    for index in sorted(dropped, reverse=True):
        del expected[index]
    return corrected, failed, discarded


# ============================================================================
# VC1 credit flag
# ============================================================================
# A card must advertise at least this many VC1 posted header and data
# credits, or infinite (Root Card Specification, section 6.1)
VC1_CREDITS_MIN = 23


def vc1_credit_flags(recorder):
    """TL_STATUS bit 2 after every link-up of the link, in order.

    A pool without an InitFC since the last link-down holds no credit, so it
    counts as short. The flag stays set until a core reset or a counter
    clear, which the testbench never gives.
    """
    flags = []
    advertised = {}
    short = False
    for step in recorder.steps:
        link_events = [item for item in step if item[0] != "transfer"]
        ordered = [item for item in link_events if item[0] != "linkup"]
        ordered += [item for item in link_events if item[0] == "linkup"]
        for item in ordered:
            if item[0] == "linkdown":
                advertised.clear()
            elif item[0] == "initfc":
                _, vc, kind, header, data = item
                advertised[(vc, KIND_CODE[kind])] = (header, data)
            elif item[0] == "linkup":
                values = advertised.get((1, 0), (None, None))
                if any(value is None or 0 < value < VC1_CREDITS_MIN for value in values):
                    short = True
                flags.append(int(short))
    return flags


# ============================================================================
# Script and expectation files
# ============================================================================
def first_channels(recorder, link):
    """Channel of the first grant of every step that holds no transfer.

    Everything such a step releases is queued before the step, so the first
    grant is the round robin's choice between two ready channels, and the
    design must make the same choice as the model.
    """
    result = {}
    before = 0
    for number, step in enumerate(recorder.steps):
        after = recorder.sent_after[number]
        if after > before and not any(item[0] == "transfer" for item in step):
            result[number] = link.stream[before].vc
        before = after
    return result


def write_script(path, recorder, injections, link):
    limits = {}
    lines = []
    firsts = first_channels(recorder, link)
    for number, step in enumerate(recorder.steps):
        # InitFC reaches the assembler before link_up rises
        link_events = [item for item in step if item[0] != "transfer"]
        ordered = [item for item in link_events if item[0] != "linkup"]
        ordered += [item for item in link_events if item[0] == "linkup"]
        for item in ordered:
            name = item[0]
            if name == "linkup":
                lines.append(f"U {int(item[1] == 256)}")
            elif name == "linkdown":
                lines.append("D")
                limits.clear()
            elif name == "weights":
                lines.append(f"W {item[1]:x} {item[2]:x}")
            elif name == "initfc":
                _, vc, kind, header, data = item
                limits[(vc, kind)] = [header, data, header == 0, data == 0]
                lines.append(f"F 1 {vc} {KIND_CODE[kind]} {header:x} {data:x}")
            elif name == "credit":
                _, vc, kind, header, data = item
                pool = limits.setdefault((vc, kind), [0, 0, False, False])
                if not pool[2]:
                    pool[0] = (pool[0] + header) % 256
                if not pool[3]:
                    pool[1] = (pool[1] + data) % 4096
                lines.append(f"F 0 {vc} {KIND_CODE[kind]} {pool[0]:x} {pool[1]:x}")
        if number in firsts:
            lines.append(f"P {firsts[number]}")
        for item in step:
            if item[0] == "transfer":
                transfer = item[1]
                data = list(transfer.data) if transfer.with_data else []
                words = " ".join(f"{word:08x}" for word in data)
                lines.append(f"X {transfer.vc} {len(data):x} {descriptor(transfer):037x} {words}"
                             .rstrip())
        lines.append("S")
        for injection in injections:
            if injection["step"] == number:
                mask = sum(1 << bit for bit in injection["bits"])
                lines.append(f"I {injection['memory']} {injection['word']:x} {mask:x}")
    lines.append("E")
    path.write_text("\n".join(lines) + "\n")


def write_expected(path, expected, releases, discarded, corrected, poisoned, failed, flags):
    lines = []
    for channel, words in expected:
        lines.append(f"T {channel} {len(words):x} " + " ".join(f"{word:08x}" for word in words))
    for port in range(8):
        lines.append(f"R {port} {releases[port]:x}")
    lines.append(f"C {discarded:x} {corrected:x} {poisoned:x}")
    lines.append(f"K {failed:x}")
    lines.append(f"V {len(flags):x} " + " ".join(str(flag) for flag in flags))
    lines.append("E")
    path.write_text("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stimulus", type=Path)
    parser.add_argument("--link", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--inject", type=parse_injection, action="append", default=[],
                        help="STEP:MEMORY:WORD:BIT[,BIT], after the step numbered from 0")
    args = parser.parse_args(argv)

    args.out.mkdir(parents=True, exist_ok=True)
    model_out = args.out / "model"
    subprocess.run([sys.executable, "-m", "rootcard_model", "expect", str(args.stimulus),
                    "-o", str(model_out)], check=True,
                   env={"PYTHONPATH": str(ROOT / "model" / "python"), "PATH": "/usr/bin:/bin"})

    text = args.stimulus.read_text()
    recorder, crossbar = record(text, args.link)
    link = crossbar.links[args.link]
    expected = expected_from_stream(model_out / f"link{args.link}.tlp")

    # The recording run must give the same stream as the command line
    recorded = [(sent.vc, words_of(tlp_bytes(sent.piece))) for sent in link.stream]
    if recorded != expected:
        raise ScriptError("recorded run and model output differ")

    payload_hits = [injection for injection in args.inject if injection["memory"] != STORE]
    corrected, poisoned = apply_injections(payload_hits, recorder, link, expected)
    store_corrected, failed, store_discarded = store_injections(args.inject, recorder, link,
                                                                expected)

    releases = [0] * 8
    for transfer, _ in recorder.transfers:
        if transfer.vc == 1:
            releases[transfer.source & 7] += 1

    write_script(args.out / "script.txt", recorder, args.inject, link)
    write_expected(args.out / "expect.txt", expected, releases,
                   link.discarded + store_discarded, corrected + store_corrected, poisoned,
                   failed, vc1_credit_flags(recorder))
    counts = defaultdict(int)
    for channel, _ in expected:
        counts[channel] += 1
    print(f"{args.stimulus.name} link {args.link}: {len(recorder.transfers)} transfers, "
          f"{counts[0]} VC0 and {counts[1]} VC1 TLPs expected, {link.discarded} discarded")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScriptError as error:
        print(f"tx_script: {error}", file=sys.stderr)
        sys.exit(1)
