# ============================================================================
# host.py : host frames, records and the host bridge
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

from .credits import CreditError
from .crossbar import HOST, Crossbar
from .data import payload_words
from .egress import ModelError
from .split import request_span
from .stimulus import StimulusError, apply, parse_line
from .tlp import COMPLETION, NONPOSTED, POSTED, STATUS_SC, STATUS_UR, Tlp, request_byte_count

ETHERTYPE = 0x88B5
VERSION = 0x01

BULK = 0x00
TRIGGER = 0x01
ACK_ONLY = 0x02
SPACES = (BULK, TRIGGER)

REG_READ = 0x01
REG_WRITE = 0x02
MEM_READ = 0x03
MEM_WRITE = 0x04
TRIGGER_RECORD = 0x05
REG_DATA = 0x81
MEM_DATA = 0x83
ERROR = 0x84

CAUSE_UR = 0x01
CAUSE_CA = 0x04
CAUSE_TIMEOUT = 0x07
CAUSE_PARSE = 0x08

MESSAGE_CODE = 0x7F
HEADER_BYTES = 12
MAX_RECORD_BYTES = 1488
MAX_READS = 4
MAX_TIMED_OUT = 4

# The bridge counts in ticks of 256 cycles and retires a read aged 283
# ticks, so the timeout falls anywhere in this window after the MRd.
TIMEOUT_EARLIEST = 72192
TIMEOUT_LATEST = 72712

# A timed-out read keeps its MRd tag until its last completion, or until it
# has aged 1,691 ticks, which falls in this window after the MRd.
RELEASE_EARLIEST = 432640
RELEASE_LATEST = 432910

# Words after the header of each record type that the root takes
REQUEST_WORDS = {REG_READ: 1, REG_WRITE: 2, MEM_READ: 2, TRIGGER_RECORD: 3}


class HostError(ModelError):
    pass


# ============================================================================
# Records
# ============================================================================

@dataclass(frozen=True)
class Record:
    kind: int
    tag: int
    words: tuple = ()
    first_be: int = 0
    last_be: int = 0
    length: int = 1

    def encode(self):
        header = ((self.kind << 24) | ((self.tag & 0xFF) << 16)
                  | ((self.last_be & 0xF) << 12) | ((self.first_be & 0xF) << 8)
                  | (self.length & 0xFF))
        return b"".join(word.to_bytes(4, "big") for word in (header,) + tuple(self.words))


def error_record(failed_kind, cause, tag):
    return Record(ERROR, tag, ((cause << 8) | failed_kind,))


def completion_word(status, byte_count, lower_address):
    return (status << 29) | ((byte_count & 0xFFF) << 16) | (lower_address & 0x7F)


def parse_records(payload, space):
    """Records of one frame, and the failed TYPE and TAG when one cannot be parsed."""
    words = [int.from_bytes(payload[k:k + 4], "big") for k in range(0, len(payload), 4)]
    records = []
    index = 0
    while index < len(words):
        header = words[index]
        kind, tag = header >> 24, (header >> 16) & 0xFF
        length = (header & 0xFF) or 256
        if kind == MEM_WRITE:
            count = 2 + length
        else:
            count = REQUEST_WORDS.get(kind)
        in_space = (kind == TRIGGER_RECORD) == (space == TRIGGER)
        if count is None or not in_space or index + 1 + count > len(words):
            return records, (kind, tag)
        records.append(Record(kind, tag, tuple(words[index + 1:index + 1 + count]),
                              (header >> 8) & 0xF, (header >> 12) & 0xF, header & 0xFF))
        index += 1 + count
    return records, None


# ============================================================================
# Frames
# ============================================================================

@dataclass(frozen=True)
class Frame:
    kind: int
    sequence: int
    back: int
    tack: int
    payload: bytes = b""
    destination: int = 0
    source: int = 0

    def encode(self):
        header = bytes([VERSION, self.kind]) + b"".join(
            value.to_bytes(2, "big")
            for value in (self.sequence, self.back, self.tack, len(self.payload), 0))
        return (self.destination.to_bytes(6, "big") + self.source.to_bytes(6, "big")
                + ETHERTYPE.to_bytes(2, "big") + header + self.payload)


def make_frame(kind, sequence, back, tack, records=(), destination=0, source=0):
    payload = b"".join(record.encode() for record in records)
    return Frame(kind, sequence, back, tack, payload, destination, source)


def decode_frame(data, trigger_fifo=None):
    """A frame as the bridge reads it, or None when it is dropped unseen.

    trigger_fifo names the FIFO that the MAC steered the frame into, by
    default the one its KIND selects.
    """
    if len(data) < 14 + HEADER_BYTES:
        return None
    if int.from_bytes(data[12:14], "big") != ETHERTYPE:
        return None
    header = data[14:14 + HEADER_BYTES]
    kind = header[1]
    if trigger_fifo is None:
        trigger_fifo = kind == TRIGGER
    if header[0] != VERSION:
        return None
    if (kind == TRIGGER) != trigger_fifo or kind not in (BULK, TRIGGER, ACK_ONLY):
        return None
    sequence, back, tack, count = (int.from_bytes(header[k:k + 2], "big") for k in (2, 4, 6, 8))
    if count % 4:
        return None
    payload = data[14 + HEADER_BYTES:]
    if count > len(payload):
        raise HostError(f"BYTES {count} reaches past the frame's end, which the model "
                        f"leaves out")
    return Frame(kind, sequence, back, tack, bytes(payload[:count]),
                 int.from_bytes(data[0:6], "big"), int.from_bytes(data[6:12], "big"))


# ============================================================================
# Bridge
# ============================================================================

@dataclass
class Read:
    tag: int
    outstanding: int
    issued: int
    request_tag: int = 0


@dataclass
class Registers:
    """Register file seen by the bridge: ID and SCRATCH, and any preset value."""
    values: dict = field(default_factory=lambda: {0x000: 0x52435430, 0x040: 0})
    writable: set = field(default_factory=lambda: {0x040})

    def read(self, address):
        if address not in self.values:
            raise HostError(f"register {address:04X}h is not modelled")
        return self.values[address]

    def write(self, address, data):
        if address in self.writable:
            self.values[address] = data


class HostBridge:
    """Host bridge on crossbar port 5.

    Records to the host are kept per sequence space in the order the bridge
    writes them. How they are cut into bulk frames depends on timing, so a
    run is compared record by record per space (check_root_frames).
    """

    def __init__(self, crossbar, registers=None):
        self.crossbar = crossbar
        self.registers = registers or Registers()
        crossbar.host_sink = self.deliver
        self.expected = {BULK: 0, TRIGGER: 0}
        self.host_back = 0
        self.host_tack = 0
        self.reads = {}
        self.timed_out = {}
        self.request_tags = {}
        self.next_tag = 0
        self.pending = []
        self.running = False
        self.again = False
        self.out = {BULK: [], TRIGGER: []}
        self.now = 0
        self.counters = {"frames_discarded": 0, "frames_dropped": 0,
                         "unexpected_completion": 0, "requests_dropped": 0}

    # frames from the host

    def receive(self, data, now=None):
        if now is not None:
            self.advance(now)
        frame = decode_frame(data)
        if frame is None:
            self.counters["frames_dropped"] += 1
            return
        self.host_back, self.host_tack = frame.back, frame.tack
        if frame.kind == ACK_ONLY:
            return
        if frame.sequence != self.expected[frame.kind]:
            self.counters["frames_discarded"] += 1
            return
        self.expected[frame.kind] = (frame.sequence + 1) & 0xFFFF

        records, failed = parse_records(frame.payload, frame.kind)
        for record in records:
            self.pending.append(record)
        if failed is not None:
            self.pending.append(error_record(failed[0], CAUSE_PARSE, failed[1]))
        self._run_pending()
        self.crossbar.settle()

    def _run_pending(self):
        # A completion can come back while a record is carried out, and it
        # may free a read place, so the queue is walked again until it rests.
        if self.running:
            self.again = True
            return
        self.running = True
        try:
            self.again = True
            while self.again:
                self.again = False
                records, self.pending = self.pending, []
                waiting = []
                for record in records:
                    if record.kind == TRIGGER_RECORD:
                        self._trigger(record)
                    elif waiting or self._blocked(record):
                        waiting.append(record)
                    else:
                        self._bulk(record)
                self.pending = waiting + self.pending
        finally:
            self.running = False

    def _blocked(self, record):
        # A fifth MEM_READ waits in its frame, and so does one while four
        # timed-out reads hold their tags, with the bulk records behind it.
        # Trigger records have a reader of their own.
        return (record.kind == MEM_READ
                and (len(self.reads) >= MAX_READS or len(self.timed_out) >= MAX_TIMED_OUT)
                and record.tag not in self.reads)

    def _bulk(self, record):
        if record.kind == ERROR:
            self.out[BULK].append(record)
        elif record.kind == REG_READ:
            address = record.words[0] & 0xFFFC
            data = self.registers.read(address)
            self.out[BULK].append(Record(REG_DATA, record.tag, (address, data)))
        elif record.kind == REG_WRITE:
            self.registers.write(record.words[0] & 0xFFFC, record.words[1])
        elif record.kind == MEM_READ:
            self._memory_read(record)
        elif record.kind == MEM_WRITE:
            address = (record.words[0] << 32) | record.words[1]
            self._submit(Tlp(vc=0, kind=POSTED, length=record.length or 256, requester=0,
                             tag=record.tag, with_data=True, address=address & ~3,
                             first_be=record.first_be, last_be=record.last_be,
                             data=tuple(record.words[2:])))

    def _memory_read(self, record):
        address = ((record.words[0] << 32) | record.words[1]) & ~3
        length = record.length or 256
        last_be = record.last_be if length > 1 else 0
        first = address + (record.first_be & -record.first_be).bit_length() - 1
        count = request_byte_count(length, record.first_be, last_be)
        crosses = first // 4096 != (first + count - 1) // 4096
        if crosses or record.tag in self.reads:
            self.out[BULK].append(error_record(MEM_READ, CAUSE_UR, record.tag))
            return
        request_tag = self._request_tag()
        self.reads[record.tag] = Read(record.tag, count, self.now, request_tag)
        self.request_tags.pop(request_tag, None)
        self.request_tags[request_tag] = record.tag
        self._submit(Tlp(vc=0, kind=NONPOSTED, length=length, requester=0, tag=request_tag,
                         with_data=False, address=address, first_be=record.first_be,
                         last_be=last_be))

    def _request_tag(self):
        # The MRd takes the tag after the previous one, passing over the
        # tags of outstanding and timed-out reads.
        held = {read.request_tag for read in self.reads.values()} | set(self.timed_out)
        while self.next_tag in held:
            self.next_tag = (self.next_tag + 1) & 0xFF
        tag = self.next_tag
        self.next_tag = (tag + 1) & 0xFF
        return tag

    def _trigger(self, record):
        target, number, data = record.words
        if target & 0xFF != MESSAGE_CODE:
            self.out[BULK].append(error_record(TRIGGER_RECORD, CAUSE_UR, record.tag))
            return
        self._submit(Tlp(vc=1, kind=POSTED, length=1, requester=0, tag=record.tag,
                         with_data=True, message=True,
                         address=((target >> 16) << 48) | number, data=(data,)))

    def _submit(self, transfer):
        self.crossbar.submit(HOST, transfer)

    # transfers from the crossbar

    def deliver(self, transfer):
        if transfer.kind == COMPLETION:
            self._completion(transfer)
        elif transfer.message:
            self.out[TRIGGER].append(Record(
                TRIGGER_RECORD, transfer.tag,
                ((transfer.requester << 16) | MESSAGE_CODE, transfer.address & 0xFFFFFFFF,
                 transfer.data[0])))
        else:
            self.counters["requests_dropped"] += 1

    def _completion(self, completion):
        read = next((read for read in self.reads.values()
                     if read.request_tag == completion.tag), None)
        carried = completion.length * 4 - (completion.lower_address & 3)
        ends = completion.status != STATUS_SC or completion.byte_count <= carried
        if read is None or completion.requester != 0:
            self.counters["unexpected_completion"] += 1
            # The last completion of a timed-out read frees its tag
            if completion.requester == 0 and completion.tag in self.timed_out and ends:
                del self.timed_out[completion.tag]
                self._run_pending()
            return
        if completion.status != STATUS_SC:
            cause = CAUSE_UR if completion.status == STATUS_UR else CAUSE_CA
            self.out[BULK].append(error_record(MEM_READ, cause, read.tag))
            del self.reads[read.tag]
        else:
            self.out[BULK].append(Record(
                MEM_DATA, read.tag,
                (completion_word(completion.status, completion.byte_count,
                                 completion.lower_address),) + tuple(completion.data),
                length=completion.length & 0xFF))
            read.outstanding = max(0, completion.byte_count - carried)
            if completion.byte_count <= carried:
                del self.reads[read.tag]
        self._run_pending()

    def answer(self, link, tag, byte_count, seed):
        """A completion from the slot on link for the oldest read of TAG tag that it still owes."""
        table = self.crossbar.links[link].table
        owed = [request_tag for (requester, request_tag) in table
                if requester == 0 and self.request_tags.get(request_tag) == tag]
        if not owed:
            raise HostError(f"slot {link} owes no read of TAG {tag:02X}")
        issued = {request_tag: index for index, request_tag in enumerate(self.request_tags)}
        request_tag = min(owed, key=lambda value: issued[value])
        self.crossbar.completion(link, 0, 0x0000, request_tag, byte_count, seed, STATUS_SC)

    # time

    def advance(self, now):
        """Move time to core_clk cycle now and time out reads that are due."""
        if now < self.now:
            raise HostError(f"time goes back from {self.now} to {now}")
        self.now = now
        for tag, read in sorted(self.reads.items()):
            age = now - read.issued
            if age >= TIMEOUT_LATEST:
                self.out[BULK].append(error_record(MEM_READ, CAUSE_TIMEOUT, tag))
                del self.reads[tag]
                self.timed_out[read.request_tag] = read.issued
            elif age >= TIMEOUT_EARLIEST:
                raise HostError(f"tag {tag:02X} is {age} cycles old, inside the timeout "
                                f"window, so the order of its answers is not defined")
        for request_tag, issued in sorted(self.timed_out.items()):
            age = now - issued
            if age >= RELEASE_LATEST:
                del self.timed_out[request_tag]
            elif age >= RELEASE_EARLIEST:
                raise HostError(f"MRd tag {request_tag:02X} is {age} cycles old, inside the "
                                f"release window of a timed-out read")
        self._run_pending()
        self.crossbar.settle()

    # frames to the host

    def records(self, space):
        return list(self.out[space])


def check_root_frames(frames, bridge, root_address=None):
    """Compare the root's frames of a run with the model, record by record.

    frames are the bytes of every frame the root sent, in order. Returns a
    list of mismatches, empty when the run agrees with the model.
    """
    problems = []
    seen = {BULK: [], TRIGGER: []}
    sequence = {BULK: 0, TRIGGER: 0}
    last_ack = (0, 0)
    for number, data in enumerate(frames):
        frame = decode_frame(data, trigger_fifo=len(data) > 15 and data[15] == TRIGGER)
        if frame is None:
            problems.append(f"frame {number}: not a frame of the host format")
            continue
        if root_address is not None and frame.source != root_address:
            problems.append(f"frame {number}: source address {frame.source:012X}")
        ack = (frame.back, frame.tack)
        if (ack[0] - last_ack[0]) & 0xFFFF > 0x8000 or (ack[1] - last_ack[1]) & 0xFFFF > 0x8000:
            problems.append(f"frame {number}: BACK/TACK {ack} fall behind {last_ack}")
        last_ack = ack
        if frame.kind == ACK_ONLY:
            if frame.sequence or frame.payload:
                problems.append(f"frame {number}: acknowledge-only frame with SEQ or records")
            continue
        if frame.sequence != sequence[frame.kind]:
            problems.append(f"frame {number}: SEQ {frame.sequence}, "
                            f"expected {sequence[frame.kind]}")
        sequence[frame.kind] = (frame.sequence + 1) & 0xFFFF
        if len(frame.payload) > MAX_RECORD_BYTES:
            problems.append(f"frame {number}: {len(frame.payload)} bytes of records")
        if frame.kind == TRIGGER and len(frame.payload) != 16:
            problems.append(f"frame {number}: a trigger frame holds one TRIGGER record")
        seen[frame.kind].append(frame.payload)

    final = (bridge.expected[BULK], bridge.expected[TRIGGER])
    if frames and last_ack != final:
        problems.append(f"last BACK/TACK {last_ack}, model {final}")
    for space, name in ((BULK, "bulk"), (TRIGGER, "trigger")):
        got = b"".join(seen[space])
        want = b"".join(record.encode() for record in bridge.out[space])
        if got != want:
            offset = next((k for k in range(min(len(got), len(want))) if got[k] != want[k]),
                          min(len(got), len(want)))
            problems.append(f"{name} records differ from byte {offset} "
                            f"({len(got)} bytes sent, {len(want)} expected)")
    return problems


def write_host_expected(bridge, outdir):
    """Records to the host, one file per space, one record a line in hex words."""
    outdir.mkdir(parents=True, exist_ok=True)
    for space, name in ((BULK, "host_bulk.rec"), (TRIGGER, "host_trigger.rec")):
        lines = ["# Generated by rootcard_model.host. Do not edit.\n"]
        for record in bridge.out[space]:
            data = record.encode()
            words = [data[k:k + 4].hex().upper() for k in range(0, len(data), 4)]
            lines.append(" ".join(words) + "\n")
        (outdir / name).write_text("".join(lines))


# ============================================================================
# System stimulus
# ============================================================================

# A system stimulus is a link stimulus (Root Card Interfaces, section 8.1)
# with host lines among its events. The records of a frame follow its
# hostframe line in the same step, and the frame reaches the bridge at the
# next line that is not one of its records. Cycles are core_clk cycles for
# the completion timeout. An answer line is a successful completion from
# a slot to the oldest host read of that TAG which the slot still owes,
# with the tag of its MRd.
HOST_EVENTS = {
    "answer": ("link", "tag", "bytes", "seed"),
    "hostframe": ("space", "sequence", "back", "tack"),
    "regread": ("tag", "address"),
    "regwrite": ("tag", "address", "data"),
    "memread": ("tag", "address", "bytes"),
    "memwrite": ("tag", "address", "bytes", "seed"),
    "trigger": ("tag", "target", "number", "data"),
    "register": ("address", "value"),
}
RECORD_EVENTS = ("regread", "regwrite", "memread", "memwrite", "trigger")
SPACE_NAMES = {"bulk": BULK, "trigger": TRIGGER, "ack": ACK_ONLY}


def parse_host_line(text, line):
    words = text.split("#", 1)[0].split()
    if len(words) < 2 or words[1] not in HOST_EVENTS:
        return None
    cycle_text, name, *values = words
    positional = [value for value in values if "=" not in value]
    named = dict(value.split("=", 1) for value in values if "=" in value)
    names = HOST_EVENTS[name]
    if len(positional) != len(names):
        raise HostError(f"line {line}: '{name}' takes {len(names)} fields, "
                        f"got {len(positional)}")
    if set(named) - ({"code"} if name == "trigger" else set()):
        raise HostError(f"line {line}: unknown option {sorted(named)[0]}")
    try:
        fields = {}
        for key, value in zip(names, positional):
            if key == "space":
                if value not in SPACE_NAMES:
                    raise HostError(f"line {line}: space must be bulk, trigger or ack")
                fields[key] = SPACE_NAMES[value]
            else:
                fields[key] = int(value, 0)
        fields["code"] = int(named.get("code", str(MESSAGE_CODE)), 0)
        return int(cycle_text, 0), name, fields
    except ValueError as error:
        raise HostError(f"line {line}: {error}") from None


def host_record(name, fields):
    tag = fields["tag"]
    if name == "regread":
        return Record(REG_READ, tag, (fields["address"],))
    if name == "regwrite":
        return Record(REG_WRITE, tag, (fields["address"], fields["data"]))
    if name == "trigger":
        return Record(TRIGGER_RECORD, tag, ((fields["target"] << 16) | fields["code"],
                                            fields["number"], fields["data"]))
    address, length, first_be, last_be = request_span(fields["address"], fields["bytes"])
    if length > 256:
        raise HostError(f"a record carries at most 256 DWs, not {length}")
    high, low = address >> 32, address & 0xFFFFFFFF
    if name == "memread":
        return Record(MEM_READ, tag, (high, low), first_be, last_be, length & 0xFF)
    words = payload_words(fields["seed"], length)
    return Record(MEM_WRITE, tag, (high, low) + words, first_be, last_be, length & 0xFF)


def run_system(text, root_address=0, host_address=0):
    """Crossbar and bridge after a system stimulus."""
    steps = []
    for number, line in enumerate(text.splitlines(), start=1):
        host = parse_host_line(line, number)
        if host is not None:
            cycle, name, fields = host
            item = ("host", number, name, fields)
        else:
            event = parse_line(line, number)
            if event is None:
                continue
            cycle, item = event.cycle, ("link", number, event)
        if steps and cycle < steps[-1][0]:
            raise HostError(f"line {number}: cycle {cycle} goes backwards")
        if not steps or steps[-1][0] != cycle:
            steps.append((cycle, []))
        steps[-1][1].append(item)

    crossbar = Crossbar()
    bridge = HostBridge(crossbar)
    for cycle, items in steps:
        bridge.advance(cycle)
        frame = None
        for item in items + [None]:
            is_record = item is not None and item[0] == "host" and item[2] in RECORD_EVENTS
            if frame is not None and not is_record:
                kind, sequence, back, tack, records = frame
                bridge.receive(make_frame(kind, sequence, back, tack, records,
                                          root_address, host_address).encode())
                frame = None
            if item is None:
                break
            try:
                if item[0] == "link":
                    apply(crossbar, item[2])
                    continue
                _, number, name, fields = item
                if name == "hostframe":
                    frame = (fields["space"], fields["sequence"], fields["back"],
                             fields["tack"], [])
                elif name == "register":
                    bridge.registers.values[fields["address"] & 0xFFFC] = fields["value"]
                elif name == "answer":
                    bridge.answer(fields["link"], fields["tag"], fields["bytes"], fields["seed"])
                elif frame is None:
                    raise HostError(f"line {number}: '{name}' outside a hostframe")
                else:
                    frame[4].append(host_record(name, fields))
            except (ModelError, CreditError, StimulusError) as error:
                raise HostError(f"line {item[1]}: {error}") from None
        crossbar.settle()
    return crossbar, bridge


def main(argv=None):
    from .__main__ import write_expected

    parser = argparse.ArgumentParser(prog="python3 -m rootcard_model.host")
    parser.add_argument("stimulus", type=Path)
    parser.add_argument("-o", "--outdir", type=Path, required=True)
    args = parser.parse_args(argv)
    try:
        crossbar, bridge = run_system(args.stimulus.read_text())
    except (OSError, ModelError, ValueError) as error:
        print(f"{args.stimulus}: {error}", file=sys.stderr)
        return 1
    write_expected(crossbar, args.outdir, args.stimulus.name)
    write_host_expected(bridge, args.outdir)
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
