# ============================================================================
# recording.py : crossbar calls per step and xb_desc encoding
# ============================================================================

from .credits import CreditError
from .crossbar import LINKS, Crossbar
from .egress import EgressLink, ModelError
from .stimulus import StimulusError, apply, parse
from .tlp import COMPLETION, NONPOSTED, POSTED

KIND_CODE = {POSTED: 0, NONPOSTED: 1, COMPLETION: 2}


class ScriptError(Exception):
    pass


# ============================================================================
# Descriptor encoding, bit for bit as xb_desc
# ============================================================================
FIELDS = (  # name, width, most significant first
    ("vc", 1), ("kind", 2), ("message", 1), ("with_data", 1), ("poisoned", 1),
    ("length", 10), ("first_be", 4), ("last_be", 4), ("requester", 16), ("tag", 8),
    ("address", 64), ("completer", 16), ("status", 3), ("byte_count", 12), ("source", 3))

DESCRIPTOR_BITS = sum(width for _, width in FIELDS)


def descriptor(tlp):
    if tlp.kind == COMPLETION:
        address = tlp.lower_address & 0x7F
    else:
        address = tlp.address
    values = {
        "vc": tlp.vc, "kind": KIND_CODE[tlp.kind], "message": int(tlp.message),
        "with_data": int(tlp.with_data), "poisoned": int(tlp.poisoned),
        "length": tlp.length & 0x3FF, "first_be": tlp.first_be, "last_be": tlp.last_be,
        "requester": tlp.requester, "tag": tlp.tag, "address": address,
        "completer": tlp.completer, "status": tlp.status,
        "byte_count": tlp.byte_count & 0xFFF, "source": tlp.source & 7,
    }
    if tlp.kind != COMPLETION:
        values["byte_count"] = 0
    # Byte enables belong to memory requests only (Root Card Interfaces, section 2.2)
    if tlp.kind == COMPLETION or tlp.message:
        values["first_be"] = 0
        values["last_be"] = 0
    word = 0
    for name, width in FIELDS:
        value = values[name]
        if value < 0 or value >> width:
            raise ScriptError(f"descriptor field {name} = {value} does not fit {width} bits")
        word = (word << width) | value
    return word


def descriptor_words(word):
    """Words D4 to D0 of a descriptor, D4 holding bits 145:128."""
    return [(word >> (32 * index)) & 0xFFFFFFFF for index in range(4, -1, -1)]


# ============================================================================
# Recording every egress link
# ============================================================================
class Recording:
    """Calls on the egress links, step by step, in the order they were made.

    Every item of a step is (port, item). A stimulus event is recorded as
    (None, ("event", event)) just before it is applied, so the calls that
    follow it up to the next event are its own. The calls after
    (None, ("settle",)) come from granting at the end of the step.
    Committed transfers are numbered from 1 on each link, and their pieces
    keep the number.
    """

    def __init__(self):
        self.steps = []
        self.transfers = {port: [] for port in range(LINKS)}
        self.sent_after = []
        self.host_after = []
        self.crossbar = None

    def event(self, port, *item):
        self.steps[-1].append((port, item))

    def view(self, link):
        return LinkView(self, link)


class LinkView:
    """The items of one link, as a recorder of that link alone."""

    def __init__(self, recording, link):
        self.link = link
        self.steps = [[item for port, item in step if port == link]
                      for step in recording.steps]
        self.transfers = recording.transfers[link]
        self.sent_after = [counts[link] for counts in recording.sent_after]


def record(stimulus_text):
    recording = Recording()
    originals = {name: getattr(EgressLink, name)
                 for name in ("link_up", "link_down", "set_weights", "initialize_credits",
                              "return_credits", "commit")}

    def link_up(self, max_payload):
        recording.event(self.port, "linkup", max_payload)
        return originals["link_up"](self, max_payload)

    def link_down(self):
        recording.event(self.port, "linkdown")
        return originals["link_down"](self)

    def set_weights(self, vc0, vc1):
        recording.event(self.port, "weights", vc0, vc1)
        return originals["set_weights"](self, vc0, vc1)

    def initialize_credits(self, vc, kind, header, data):
        recording.event(self.port, "initfc", vc, kind, header, data)
        return originals["initialize_credits"](self, vc, kind, header, data)

    def return_credits(self, vc, kind, header, data):
        recording.event(self.port, "credit", vc, kind, header, data)
        return originals["return_credits"](self, vc, kind, header, data)

    def commit(self, transfer):
        committed = recording.transfers[self.port]
        transfer = transfer.with_(ident=len(committed) + 1)
        committed.append((transfer, self.up))
        recording.event(self.port, "transfer", transfer, self.up)
        return originals["commit"](self, transfer)

    for name, function in (("link_up", link_up), ("link_down", link_down),
                           ("set_weights", set_weights),
                           ("initialize_credits", initialize_credits),
                           ("return_credits", return_credits), ("commit", commit)):
        setattr(EgressLink, name, function)
    try:
        events = parse(stimulus_text)
        crossbar = Crossbar()
        recording.crossbar = crossbar
        index = 0
        while index < len(events):
            cycle = events[index].cycle
            recording.steps.append([])
            while index < len(events) and events[index].cycle == cycle:
                event = events[index]
                recording.event(None, "event", event)
                try:
                    apply(crossbar, event)
                except (ModelError, CreditError) as error:
                    raise StimulusError(f"line {event.line}: {error}") from None
                index += 1
            recording.event(None, "settle")
            crossbar.settle()
            recording.sent_after.append([len(link.stream) for link in crossbar.links])
            recording.host_after.append(len(crossbar.host))
    finally:
        for name, function in originals.items():
            setattr(EgressLink, name, function)
    return recording
