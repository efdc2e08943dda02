#!/usr/bin/env python3
# ============================================================================
# gen_rx_cases.py : receive path stimulus and expected results
# ============================================================================
"""Writes one stimulus file and one expectation file per case.

The symbols come from the reference model's framing functions. The
expectation follows the receive rules of the link layer and the receive
path, case by case, as the cases are built.
"""

import argparse
import random
import sys
from pathlib import Path

from rootcard_model import framing
from rootcard_model.data import payload_words
from rootcard_model.egress import error_completion
from rootcard_model.split import request_span
from rootcard_model.tlp import (COMPLETION, NONPOSTED, POSTED, STATUS_UR, Tlp, ecrc,
                                header_bytes, payload_bytes, request_byte_count, tlp_bytes)

PORT = 2
CROSSBAR_SOURCE = 7
KIND_CODE = {POSTED: 0, NONPOSTED: 1, COMPLETION: 2}
INIT_HEADER = {(0, 0): 32, (0, 1): 32, (0, 2): 32, (1, 0): 1, (1, 1): 1, (1, 2): 1}
INIT_DATA = {(0, 0): 512, (0, 1): 0, (0, 2): 256, (1, 0): 1, (1, 1): 1, (1, 2): 1}
COUNTERS = ("accepted", "bad", "duplicate", "gap", "nullified", "ecrc", "malformed",
            "overflow", "vc1_dropped", "vc1_unsupported", "dllp_error", "dllp_unknown",
            "framing", "ecc_corrected", "ecc_uncorrectable", "release_unexpected")


# ============================================================================
# Field helpers
# ============================================================================
def descriptor(tlp, source):
    """146-bit crossbar descriptor of a transfer."""
    if tlp.kind == COMPLETION:
        address, first_be, last_be = tlp.lower_address & 0x7F, 0, 0
    elif tlp.message:
        address, first_be, last_be = tlp.address, 0, 0
    else:
        address, first_be, last_be = tlp.address, tlp.first_be, tlp.last_be
    value = tlp.vc
    for width, field in ((2, KIND_CODE[tlp.kind]), (1, int(tlp.message)),
                         (1, int(tlp.with_data)), (1, int(tlp.poisoned)),
                         (10, tlp.length & 0x3FF), (4, first_be), (4, last_be),
                         (16, tlp.requester), (8, tlp.tag), (64, address),
                         (16, tlp.completer), (3, tlp.status), (12, tlp.byte_count & 0xFFF),
                         (3, source)):
        value = (value << width) | field
    return value


def columns(symbols):
    if len(symbols) % 3:
        raise ValueError("a packet fills whole columns")
    return [symbols[i] | (symbols[i + 1] << 9) | (symbols[i + 2] << 18)
            for i in range(0, len(symbols), 3)]


def frame_body(space, sequence, body, lcrc_ok=True):
    """Symbols of a TLP body with a good LCRC, or one bit of the LCRC flipped."""
    symbols = framing.frame_tlp(space, sequence, body)
    if not lcrc_ok:
        lcrc_at = 3 + len(body)
        symbols[lcrc_at] ^= 0x10
    return symbols


def write_tlp(vc, address, nbytes, tag, seed, requester=0x0300):
    dw_address, length, first_be, last_be = request_span(address, nbytes)
    return Tlp(vc=vc, kind=POSTED, length=length, requester=requester, tag=tag,
               with_data=True, address=dw_address, first_be=first_be, last_be=last_be,
               data=payload_words(seed, length))


def read_tlp(vc, address, nbytes, tag, requester=0x0300):
    dw_address, length, first_be, last_be = request_span(address, nbytes)
    return Tlp(vc=vc, kind=NONPOSTED, length=length, requester=requester, tag=tag,
               with_data=False, address=dw_address, first_be=first_be, last_be=last_be)


def completion_tlp(vc, nbytes, tag, seed, lower=0, requester=0x0100, status=0):
    length = ((lower & 3) + nbytes + 3) // 4 if status == 0 else 0
    data = payload_words(seed, length) if status == 0 else ()
    return Tlp(vc=vc, kind=COMPLETION, length=length, requester=requester, tag=tag,
               with_data=status == 0, completer=0x0300, status=status, byte_count=nbytes,
               lower_address=lower, data=data)


def message_tlp(target_bus, number, tag, seed):
    return Tlp(vc=1, kind=POSTED, length=1, requester=0x0300, tag=tag, with_data=True,
               message=True, address=(target_bus << 56) | number,
               data=payload_words(seed, 1))


# ============================================================================
# Case builder
# ============================================================================
class Case:
    """Stimulus lines and the expected observation of one run."""

    # A corrupted TLP cannot name its space reliably, so both spaces get a Nak
    nak_both = True

    def __init__(self, name):
        self.name = name
        self.lines = []
        self.transfers = []
        self.link_events = []
        self.dllp_events = []
        self.snapshots = []
        self.arrival = 0
        self.counts = dict.fromkeys(COUNTERS, 0)
        self._link_reset_state()
        self.limits = {key: (INIT_HEADER[key], INIT_DATA[key]) for key in INIT_HEADER}
        self.vc1_out = 0
        self.vc1_stale = 0
        self.vc1_waiting = 0
        self.held = 0
        self.fc_active = True

    def _link_reset_state(self):
        self.next_sequence = [0, 0]
        self.nak_scheduled = [False, False]
        self.ack_sequence = [4095, 4095]
        self.header_slots = [0, 0, 0]
        self.data_words = [0, 0]
        self.tx_sequence = [0, 0]

    # -- stimulus primitives --------------------------------------------------

    def command(self, text):
        self.lines.append(text)

    def send_symbols(self, symbols, error_at=None):
        for index, column in enumerate(columns(symbols)):
            error = error_at[1] if error_at and error_at[0] == index else 0
            self.lines.append(f"C {column:07X} {error:X}")

    def wait(self, cycles):
        self.command(f"W {cycles}")

    def quiet(self):
        self.command("Q")

    def hold(self, vc, mask):
        self.command(f"H {vc} {mask:X}")

    # -- credits ---------------------------------------------------------------

    def _return(self, vc, kind, header, data):
        key = (vc, kind)
        old_header, old_data = self.limits[key]
        if INIT_HEADER[key]:
            old_header = (old_header + header) % 256
        if INIT_DATA[key]:
            old_data = (old_data + data) % 4096
        self.limits[key] = (old_header, old_data)

    @staticmethod
    def _data_credits(tlp):
        if not tlp.with_data:
            return 0
        length = tlp.length or 1024
        return (length + 3) // 4

    # -- link layer expectation ------------------------------------------------

    def _nak(self, spaces):
        for space in spaces:
            if not self.nak_scheduled[space]:
                self.nak_scheduled[space] = True
                self.link_events.append(f"T NAK {space} {self.ack_sequence[space]}")

    def _link(self, space, sequence, lcrc_ok, frame_ok, nullified, symbols):
        """Link layer outcome: True when the TLP passes to the receive path."""
        if not self.fc_active:
            return False
        if nullified:
            self.counts["nullified"] += 1
            return False
        if not (lcrc_ok and frame_ok):
            self.counts["bad"] += 1
            self._nak((0, 1) if self.nak_both else (space,))
            return False
        if sequence == self.next_sequence[space]:
            self.next_sequence[space] = (sequence + 1) % 4096
            self.nak_scheduled[space] = False
            self.ack_sequence[space] = sequence
            self.link_events.append(f"T GOOD {space} {symbols}")
            self.link_events.append(f"T ACKSEQ {space} {sequence}")
            return True
        if (self.next_sequence[space] - 1 - sequence) % 4096 < 2048:
            self.counts["duplicate"] += 1
            self.link_events.append(f"T ACKNOW {space} {self.ack_sequence[space]}")
            return False
        self.counts["gap"] += 1
        self._nak((space,))
        return False

    # -- TLPs -------------------------------------------------------------------

    def tlp(self, tlp, sequence=None, lcrc_ok=True, frame_ok=True, nullified=False,
            error_column=None, gate=True, body=None, outcome=None, held=False):
        """Send one TLP and record what the receive path must do with it.

        body replaces the model's bytes (header, payload and ECRC) for
        malformed and ECRC cases, and outcome then names the expected
        receive path result.
        """
        space = tlp.vc
        if sequence is None:
            sequence = self.tx_sequence[space]
        if sequence == self.tx_sequence[space]:
            self.tx_sequence[space] = (sequence + 1) % 4096
        body = tlp_bytes(tlp) if body is None else body
        symbols = frame_body(space, sequence, body, lcrc_ok)
        if nullified:
            symbols[symbols.index(framing.END)] = framing.EDB
        kind = KIND_CODE[tlp.kind]
        if gate:
            self.command(f"G {space} {kind} {self._data_credits(tlp)}")
        self.send_symbols(symbols, error_column)
        if error_column:
            frame_ok = False
        if not self._link(space, sequence, lcrc_ok, frame_ok, nullified, len(symbols)):
            return
        self._receive(tlp, outcome, held)

    def _receive(self, tlp, outcome, held):
        vc, kind = tlp.vc, KIND_CODE[tlp.kind]
        header, data = 1, self._data_credits(tlp)
        if outcome in ("malformed", "ecrc"):
            self.counts[outcome] += 1
            if outcome == "ecrc" or kind is not None:
                self._return(vc, kind, header, data)
            return
        if outcome == "malformed_unknown":
            self.counts["malformed"] += 1
            return
        if outcome == "overflow":
            self.counts["overflow"] += 1
            self._return(vc, kind, header, data)
            return

        if vc == 1:
            if tlp.kind == NONPOSTED:
                self.counts["vc1_unsupported"] += 1
                answer = error_completion(tlp, STATUS_UR)
                self.transfers.append((self.arrival, 1, 2, descriptor(answer, CROSSBAR_SOURCE), ()))
                self.arrival += 1
                self._return(1, 1, 1, 0)
                return
            if tlp.kind == POSTED and tlp.with_data and tlp.length == 1:
                self.counts["accepted"] += 1
                self.transfers.append((self.arrival, 1, 0, descriptor(tlp, PORT), tlp.data))
                self.arrival += 1
                if self.vc1_out or self.vc1_stale:
                    self.vc1_waiting += 1
                else:
                    self.vc1_out = 1
                return
            self.counts["vc1_dropped"] += 1
            self._return(vc, kind, header, data)
            return

        self.counts["accepted"] += 1
        self.transfers.append((self.arrival, 0, kind, descriptor(tlp, PORT), tlp.data))
        self.arrival += 1
        self.header_slots[kind] += 1
        if kind != 1:
            self.data_words[kind == 2] += (len(tlp.data) + 1) // 2
        if held:
            self.held += 1
        else:
            self._return(0, kind, header, data)

    def returned_after_hold(self, tlp):
        """Credits of a held VC0 transfer, once its hold is lifted."""
        self.held -= 1
        self._return(0, KIND_CODE[tlp.kind], 1, self._data_credits(tlp))

    def slot_address(self, kind, half):
        """Header RAM word of the next entry of a kind."""
        return kind * 64 + (self.header_slots[kind] % 32) * 2 + half

    def data_address(self, completion, offset=0):
        return (self.data_words[completion] + offset) % (512 if completion else 1024)

    # -- DLLPs ------------------------------------------------------------------

    def dllp(self, dllp_type, content, crc_ok=True, expect=True, unknown=True):
        symbols = framing.frame_dllp(dllp_type, content)
        if not crc_ok:
            symbols[5] ^= 0x01
        self.send_symbols(symbols)
        if not crc_ok:
            self.counts["dllp_error"] += 1
            return
        if not expect:
            if unknown:
                self.counts["dllp_unknown"] += 1
            return
        if dllp_type in (framing.DLLP_ACK, framing.DLLP_NAK):
            space = (content >> 15) & 1
            self.dllp_events.append(f"D ACKNAK {int(dllp_type == framing.DLLP_NAK)} {space} "
                                    f"{content & 0xFFF}")
        else:
            init = int(bool(dllp_type & 0x40))
            second = int((dllp_type & 0xC0) == 0xC0)
            kind = (dllp_type >> 4) & 3
            self.dllp_events.append(f"D FC {init} {second} {dllp_type & 1} {kind} "
                                    f"{(content >> 14) & 0xFF} {content & 0xFFF}")

    # -- other events -------------------------------------------------------------

    def release(self):
        """vc1_release from the crossbar."""
        self.command("V")
        if self.vc1_stale:
            self.vc1_stale -= 1
        elif self.vc1_out:
            self.vc1_out -= 1
            self._return(1, 0, 1, 1)
        else:
            self.counts["release_unexpected"] += 1
        if self.vc1_waiting and not self.vc1_stale and not self.vc1_out:
            self.vc1_waiting -= 1
            self.vc1_out = 1

    def link_reset(self, flushed=0):
        """Link reset with the last flushed transfers still unsent in the queues."""
        if self.vc1_waiting:
            raise ValueError("a link reset with a VC1 TLP waiting is not modelled here")
        self.command("R")
        for space in range(2):
            if self.ack_sequence[space] != 4095:
                self.link_events.append(f"T ACKSEQ {space} 4095")
        self._link_reset_state()
        self.limits = {key: (INIT_HEADER[key], INIT_DATA[key]) for key in INIT_HEADER}
        if flushed:
            del self.transfers[-flushed:]
        self.held = 0
        self.vc1_stale += self.vc1_out
        self.vc1_out = 0
        self.vc1_waiting = 0

    def snapshot(self):
        self.command("S")
        lines = []
        for (vc, kind), (header, data) in sorted(self.limits.items()):
            lines.append(f"S LIMIT {vc} {kind} {header} {data}")
        for index, name in enumerate(COUNTERS):
            lines.append(f"S COUNT {index} {self.counts[name]}")
        vc0 = sum(1 for item in self.transfers if item[1] == 0) - self.held
        vc1 = sum(1 for item in self.transfers if item[1] == 1) - self.vc1_waiting
        lines += [f"S TRANSFERS 0 {vc0}", f"S TRANSFERS 1 {vc1}"]
        self.snapshots.append(lines)

    # -- output -------------------------------------------------------------------

    def write(self, outdir):
        outdir.mkdir(parents=True, exist_ok=True)
        header = f"# Generated by gen_rx_cases.py, case {self.name}. Do not edit.\n"
        (outdir / f"{self.name}.stim").write_text(header + "\n".join(self.lines) + "\nEND\n")
        out = [header.rstrip()]
        for arrival, vc, kind, value, data in self.transfers:
            words = " ".join(f"{word:08X}" for word in data)
            out.append(f"X {arrival} {vc} {kind} {value:037X} {len(data)} {words}".rstrip())
        out += self.link_events + self.dllp_events
        for lines in self.snapshots:
            out += lines
        (outdir / f"{self.name}.expect").write_text("\n".join(out) + "\n")


# ============================================================================
# Cases
# ============================================================================
def corrupt_body(tlp, offset, mask):
    body = bytearray(tlp_bytes(tlp))
    body[offset] ^= mask
    return bytes(body)


def body_with_header(tlp, change):
    """Body of a TLP whose header is changed and whose ECRC is recomputed."""
    header = bytearray(header_bytes(tlp))
    change(header)
    covered = bytes(header) + payload_bytes(tlp)
    return covered + ecrc(covered)


def case_basic(rng):
    case = Case("basic")
    case.dllp(framing.DLLP_INITFC1[POSTED], framing.fc_content(32, 512))
    case.dllp(framing.DLLP_INITFC1[NONPOSTED] | 1, framing.fc_content(1, 0))
    case.dllp(framing.DLLP_INITFC2[COMPLETION], framing.fc_content(0, 0))
    for tag in range(12):
        nbytes = rng.choice((1, 3, 4, 5, 8, 60, 64, 128, 252, 256))
        # Every write fits the 256-byte maximum payload in whole DWs
        address = rng.choice((0x1000_0000, 0x2_0000_0000)) + rng.randrange(0, 0x800) * 4 \
            + rng.randrange(4)
        address -= max(0, (address & 3) + nbytes - 256)
        address = min(address, (address | 0xFFF) - nbytes + 1)
        case.tlp(write_tlp(0, address, nbytes, tag, rng.getrandbits(32)))
        case.tlp(read_tlp(0, 0x1000_0040 + 64 * tag, rng.choice((4, 64, 512)), tag))
        case.tlp(completion_tlp(0, rng.choice((4, 64, 256)), tag, rng.getrandbits(32),
                                lower=rng.choice((0, 4, 0x40))))
        case.dllp(framing.DLLP_ACK, framing.ack_content(tag & 1, 100 + tag))
        case.dllp(framing.DLLP_UPDATEFC[POSTED], framing.fc_content(tag + 1, 16 * tag))
    case.tlp(completion_tlp(0, 8, 33, 0, status=4))
    case.tlp(read_tlp(0, 0x3_0000_0104, 8, 34))
    case.tlp(message_tlp(2, 0x66, 35, 8).with_(vc=0))
    case.tlp(message_tlp(4, 0x55, 1, 7))
    case.quiet()
    case.snapshot()
    case.release()
    case.tlp(write_tlp(1, 0x1000_0010, 4, 2, 99))
    case.quiet()
    case.release()
    case.dllp(framing.DLLP_NAK, framing.ack_content(1, 0x123))
    case.quiet()
    case.snapshot()
    return case


def case_lcrc(rng):
    case = Case("lcrc")
    first = write_tlp(0, 0x1000_0000, 64, 1, 11)
    second = write_tlp(0, 0x1000_0100, 8, 2, 12)
    case.tlp(first, lcrc_ok=False)
    case.tlp(second, sequence=1, gate=True)
    case.tlp(first, sequence=0, gate=False)
    case.tlp(second, sequence=1, gate=False)

    # Code error inside a TLP, then its replay
    third = read_tlp(0, 0x1000_0200, 16, 3)
    case.tlp(third, error_column=(4, 0b010))
    case.tlp(third, sequence=2, gate=False)

    # Nullified TLP, silently dropped, and sent again
    fourth = completion_tlp(0, 32, 4, 13)
    case.tlp(fourth, nullified=True)
    case.tlp(fourth, sequence=3, gate=False)

    # VC1 corrupted while VC0 flows
    trigger = message_tlp(1, 9, 5, 14)
    case.tlp(trigger, lcrc_ok=False)
    case.tlp(trigger, sequence=0, gate=False)
    case.tlp(write_tlp(0, 0x1000_0300, 12, 6, 15))
    case.quiet()
    case.release()

    # A TLP cut by a new start symbol
    fifth = write_tlp(0, 0x1000_0400, 32, 7, 16)
    symbols = frame_body(0, case.tx_sequence[0], tlp_bytes(fifth))
    case.command(f"G 0 0 {Case._data_credits(fifth)}")
    case.send_symbols(symbols[:12])
    case.counts["bad"] += 1
    case._nak((0, 1) if case.nak_both else (0,))
    case.tlp(fifth, gate=False)

    # A TLP cut by Recovery, then replayed
    sixth = write_tlp(0, 0x1000_0500, 16, 8, 17)
    symbols = frame_body(0, case.tx_sequence[0], tlp_bytes(sixth))
    case.command(f"G 0 0 {Case._data_credits(sixth)}")
    case.send_symbols(symbols[:9])
    case.command("Y 1")
    case.wait(20)
    case.command("Y 0")
    case.counts["bad"] += 1
    case._nak((0, 1) if case.nak_both else (0,))
    case.tlp(sixth, gate=False)

    # Columns outside a packet that start none
    case.send_symbols([0x001, 0x002, 0x003, framing.PAD, framing.PAD, framing.PAD])
    case.counts["framing"] += 1
    case.quiet()
    case.snapshot()
    return case


def case_sequence(rng):
    case = Case("sequence")
    tlps = [write_tlp(0, 0x1000_0000 + 0x40 * i, 4 + 4 * i, i, 100 + i) for i in range(6)]
    case.tlp(tlps[0])
    case.tlp(tlps[2], sequence=2)
    case.tlp(tlps[3], sequence=3, gate=False)
    case.tlp(tlps[1], sequence=1)
    case.tlp(tlps[2], sequence=2, gate=False)
    case.tlp(tlps[3], sequence=3, gate=False)
    case.tlp(tlps[1], sequence=1, gate=False)
    case.tlp(tlps[0], sequence=0, gate=False)
    case.tx_sequence[0] = 4
    case.tlp(tlps[4])
    case.tlp(tlps[4], sequence=4, gate=False)

    # VC1 has its own numbers
    case.tlp(message_tlp(1, 1, 1, 1))
    case.quiet()
    case.release()
    case.tlp(message_tlp(1, 2, 2, 2), sequence=5)
    case.tlp(message_tlp(1, 2, 2, 2), sequence=1, gate=False)
    case.quiet()
    case.release()
    case.tlp(message_tlp(1, 1, 1, 1), sequence=0, gate=False)
    case.quiet()
    case.snapshot()
    return case


def case_wrap(rng):
    case = Case("wrap")
    for index in range(4094):
        case.tlp(read_tlp(0, 0x1000_0000 + 4 * (index % 1024), 4, index & 0xFF))
    case.tlp(read_tlp(0, 0x1000_0040, 4, 1), sequence=0, gate=False)
    case.tlp(read_tlp(0, 0x1000_0010, 4, 2))
    last = read_tlp(0, 0x1000_0020, 4, 3)
    case.tlp(last)
    case.tlp(last, sequence=4095, gate=False)
    case.tlp(read_tlp(0, 0x1000_0030, 4, 4))
    case.tlp(last, sequence=4095, gate=False)
    case.tlp(read_tlp(0, 0x1000_0050, 4, 5))
    case.quiet()
    case.snapshot()
    return case


def case_checks(rng):
    case = Case("checks")
    good = write_tlp(0, 0x1000_0000, 16, 1, 5)
    case.tlp(good, body=corrupt_body(good, 14, 0x04), outcome="ecrc")
    cpl = completion_tlp(0, 16, 2, 6)
    case.tlp(cpl, body=corrupt_body(cpl, 5, 0x80), outcome="ecrc")

    # EP is variant, so a TLP poisoned on its way keeps a good ECRC
    poisoned = write_tlp(0, 0x1000_0100, 8, 3, 7)
    changed = bytearray(tlp_bytes(poisoned))
    changed[2] |= 0x40
    case.tlp(poisoned.with_(poisoned=True), body=bytes(changed))

    def no_digest(header):
        header[2] &= 0x7F
    case.tlp(write_tlp(0, 0x1000_0200, 8, 4, 8),
             body=body_with_header(write_tlp(0, 0x1000_0200, 8, 4, 8), no_digest),
             outcome="malformed")

    def wrong_class(header):
        header[1] = 0x70
    case.tlp(read_tlp(0, 0x1000_0300, 8, 5),
             body=body_with_header(read_tlp(0, 0x1000_0300, 8, 5), wrong_class),
             outcome="malformed")

    def unknown_type(header):
        header[0] = 0x44
    case.tlp(write_tlp(0, 0x1000_0400, 4, 6, 9), gate=False,
             body=body_with_header(write_tlp(0, 0x1000_0400, 4, 6, 9), unknown_type),
             outcome="malformed_unknown")

    def longer(header):
        header[3] += 1
    short = write_tlp(0, 0x1000_0500, 8, 7, 10)
    case.tlp(short, body=body_with_header(short, longer), outcome="malformed")

    big = write_tlp(0, 0x1000_1000, 260, 8, 11)
    case.tlp(big, outcome="malformed")

    case.tlp(write_tlp(0, 0x1000_0600, 4, 9, 12))
    case.quiet()
    case.snapshot()
    return case


def case_vc1(rng):
    case = Case("vc1")
    case.tlp(write_tlp(1, 0x1000_0000, 8, 1, 1))
    case.tlp(completion_tlp(1, 4, 2, 2))
    request = read_tlp(1, 0x1000_0013, 6, 3)
    case.tlp(request)
    case.quiet()
    case.snapshot()
    case.tlp(read_tlp(1, 0x2_0000_0001, 1, 4))
    case.tlp(write_tlp(1, 0x1000_0020, 4, 5, 3))
    case.quiet()
    case.snapshot()

    # The next trigger waits for the release of the first
    case.tlp(message_tlp(3, 1, 6, 4), gate=False)
    case.quiet()
    case.snapshot()
    case.release()
    case.quiet()
    case.release()
    case.release()
    case.quiet()
    case.snapshot()
    return case


def case_ecc(rng):
    case = Case("ecc")
    case.hold(0, 0)
    single = write_tlp(0, 0x1000_0000, 64, 1, 21)
    base = case.data_address(False)
    case.tlp(single, held=True)
    case.wait(60)
    case.command(f"E 1 {base + 3:X} 5")
    case.command(f"E 1 {base + 7:X} 70")
    case.counts["ecc_corrected"] += 2

    double = write_tlp(0, 0x1000_0100, 24, 2, 22)
    base = case.data_address(False)
    case.tlp(double, held=True)
    case.wait(60)
    case.command(f"E 1 {base + 1:X} 2")
    case.command(f"E 1 {base + 1:X} 40")
    case.counts["ecc_uncorrectable"] += 1

    # The word with two flipped bits reaches the crossbar as stored
    data = list(double.data)
    data[2] ^= 1 << 2
    data[3] ^= 1 << 8
    case.transfers[-1] = case.transfers[-1][:3] \
        + (descriptor(double.with_(poisoned=True), PORT), tuple(data))

    header_single = case.slot_address(1, 0)
    request = read_tlp(0, 0x1000_0200, 8, 3)
    case.tlp(request, held=True)
    case.wait(60)
    case.command(f"E 0 {header_single:X} 33")
    case.counts["ecc_corrected"] += 1

    header_double = case.slot_address(2, 1)
    completion = completion_tlp(0, 12, 4, 23)
    case.tlp(completion, held=True)
    case.transfers[-1] = case.transfers[-1][:3] \
        + (descriptor(completion.with_(poisoned=True), PORT),) + case.transfers[-1][4:]
    case.wait(60)
    # Bits 31:0 hold the copy of DW1 that a 3 DW header leaves in its second
    # word, which a completion does not read, so the fields reach the
    # crossbar as sent
    case.command(f"E 0 {header_double:X} 0")
    case.command(f"E 0 {header_double:X} 71")
    case.counts["ecc_uncorrectable"] += 1

    case.hold(0, 7)
    for tlp in (single, double, request, completion):
        case.returned_after_hold(tlp)
    case.quiet()
    case.snapshot()
    return case


def case_room(rng):
    """A completion beyond the credits finds the held completion ring full."""
    case = Case("room")
    case.hold(0, 0)
    held = [completion_tlp(0, 256, tag, rng.getrandbits(32)) for tag in range(16)]
    for tlp in held:
        case.tlp(tlp, held=True)
    case.tlp(completion_tlp(0, 4, 16, 1), gate=False, outcome="overflow")
    case.hold(0, 7)
    for tlp in held:
        case.returned_after_hold(tlp)
    case.quiet()
    case.snapshot()

    # The drained ring takes a full one again
    case.tlp(completion_tlp(0, 256, 17, 2))
    case.quiet()
    case.snapshot()
    return case


def case_dllp(rng):
    case = Case("dllp")
    case.dllp(framing.DLLP_UPDATEFC[COMPLETION] | 1, framing.fc_content(3, 7))
    case.dllp(framing.DLLP_ACK, framing.ack_content(0, 5), crc_ok=False)
    case.dllp(framing.DLLP_NAK, framing.ack_content(1, 4095))
    case.dllp(framing.DLLP_AOS_EXTEND, framing.aos_extend_content(), expect=False, unknown=False)
    case.dllp(0x20, 0, expect=False)
    case.dllp(framing.DLLP_INITFC2[NONPOSTED], framing.fc_content(255, 4095))

    # A DLLP cut short by a TLP start
    symbols = framing.frame_dllp(framing.DLLP_ACK, framing.ack_content(0, 9))
    case.send_symbols(symbols[:6])
    case.counts["dllp_error"] += 1
    case.tlp(write_tlp(0, 0x1000_0000, 4, 1, 1))
    case.dllp(framing.DLLP_UPDATEFC[POSTED], framing.fc_content(64, 1024))
    case.quiet()
    case.snapshot()
    return case


def case_reset(rng):
    case = Case("reset")
    case.tlp(write_tlp(0, 0x1000_0000, 16, 1, 1))
    case.tlp(message_tlp(2, 1, 1, 1))
    case.quiet()
    case.hold(0, 0)
    case.tlp(write_tlp(0, 0x1000_0100, 32, 2, 2), held=True)
    case.tlp(read_tlp(0, 0x1000_0200, 4, 3), held=True)
    case.wait(40)
    case.snapshot()
    case.link_reset(flushed=2)
    case.wait(20)
    case.hold(0, 7)
    case.quiet()
    case.snapshot()

    # New session: numbers from 0, stale release returns nothing
    case.tlp(write_tlp(0, 0x1000_0300, 8, 4, 3))
    case.tlp(message_tlp(2, 2, 2, 2), gate=False)
    case.quiet()
    case.snapshot()
    case.release()
    case.quiet()
    case.snapshot()
    case.release()
    case.quiet()
    case.snapshot()

    # Nothing is taken before flow control is active
    case.command("F 0")
    case.fc_active = False
    case.tlp(write_tlp(0, 0x1000_0400, 8, 5, 4), gate=False)
    case.wait(20)
    case.command("F 1")
    case.fc_active = True
    case.tlp(write_tlp(0, 0x1000_0400, 8, 5, 4), sequence=case.tx_sequence[0] - 1)
    case.quiet()
    case.snapshot()
    return case


def case_hunt(rng):
    """Hunt for the first start after Recovery: a cut tail passes silently, a
    packet whose STP arrives as a code error is counted."""
    case = Case("hunt")
    case.tlp(write_tlp(0, 0x1000_0000, 16, 1, 1))

    def recovery():
        case.wait(20)
        case.command("Y 1")
        case.wait(20)
        case.command("Y 0")

    def lost_start(tlp):
        sequence = case.tx_sequence[0]
        symbols = frame_body(0, sequence, tlp_bytes(tlp))
        symbols[0] = framing.STP & 0xFF
        case.command(f"G 0 {KIND_CODE[tlp.kind]} {Case._data_credits(tlp)}")
        case.send_symbols(symbols, error_at=(0, 0b001))
        case.tx_sequence[0] = (sequence + 1) % 4096
        case.counts["framing"] += 1
        return sequence

    # Cut tail, then a lost start
    recovery()
    tail = frame_body(0, 40, tlp_bytes(write_tlp(0, 0x1000_0100, 32, 2, 2)))
    case.send_symbols(tail[-6:])
    second = write_tlp(0, 0x1000_0200, 8, 3, 3)
    third = write_tlp(0, 0x1000_0300, 12, 4, 4)
    lost = lost_start(second)
    case.tlp(third)
    case.tlp(second, sequence=lost, gate=False)
    case.tlp(third, sequence=lost + 1, gate=False)

    # A lost start as the first packet after Recovery
    recovery()
    fourth = read_tlp(0, 0x1000_0400, 4, 5)
    lost = lost_start(fourth)
    case.tlp(fourth, sequence=lost, gate=False)

    # Only a tail, then a good packet, counts nothing
    recovery()
    case.send_symbols(tail[-3:])
    case.tlp(write_tlp(0, 0x1000_0500, 4, 6, 5))
    case.quiet()
    case.snapshot()
    return case


def case_stream(rng, count=160):
    case = Case("stream")
    for index in range(count):
        choice = rng.random()
        tag = index & 0xFF
        if choice < 0.45:
            nbytes = rng.choice((4, 8, 64, 128, 256, 256, 256))
            nbytes -= (index % 4) if nbytes == 256 else 0
            case.tlp(write_tlp(0, 0x1000_0000 + 0x100 * (index % 64), nbytes, tag,
                               rng.getrandbits(32)))
        elif choice < 0.65:
            case.tlp(read_tlp(0, 0x1000_0000 + 0x40 * (index % 64), rng.choice((4, 256)), tag))
        elif choice < 0.9:
            case.tlp(completion_tlp(0, rng.choice((4, 64, 256)), tag, rng.getrandbits(32),
                                    lower=rng.choice((0, 0x40))))
        else:
            case.tlp(message_tlp(rng.randrange(1, 6), index, tag, index))
            case.quiet()
            case.release()
        if rng.random() < 0.2:
            case.dllp(framing.DLLP_ACK, framing.ack_content(0, index))
    case.quiet()
    case.snapshot()
    return case


def case_rate(rng, count=120):
    """Largest TLPs at line rate, which the queues must drain as fast."""
    case = Case("rate")
    for index in range(count):
        if index % 2:
            case.tlp(completion_tlp(0, 256, index & 0xFF, rng.getrandbits(32)))
        else:
            case.tlp(write_tlp(0, 0x1000_0000 + 0x100 * (index % 64), 256, index & 0xFF,
                               rng.getrandbits(32)))
        if index % 8 == 7:
            case.tlp(read_tlp(0, 0x1000_0000, 4, index & 0xFF))
    case.quiet()
    case.snapshot()
    return case


CASES = {
    "basic": case_basic,
    "lcrc": case_lcrc,
    "sequence": case_sequence,
    "wrap": case_wrap,
    "checks": case_checks,
    "vc1": case_vc1,
    "ecc": case_ecc,
    "room": case_room,
    "dllp": case_dllp,
    "reset": case_reset,
    "hunt": case_hunt,
    "stream": case_stream,
    "rate": case_rate,
}


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--outdir", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--nak-one-space", action="store_true",
                        help="expect a Nak only for the space named by a corrupted TLP")
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args(argv)
    for name in args.cases:
        if name not in CASES:
            print(f"unknown case {name}", file=sys.stderr)
            return 1
        Case.nak_both = not args.nak_one_space
        case = CASES[name](random.Random(args.seed))
        case.write(args.outdir)
    return 0


if __name__ == "__main__":
    sys.exit(main())
