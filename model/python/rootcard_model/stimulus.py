# ============================================================================
# stimulus.py : stimulus file reader and runner
# ============================================================================

from dataclasses import dataclass

from .crossbar import HOST, LINKS, PORTS, Crossbar, port_id
from .data import payload_words
from .credits import CreditError
from .egress import ModelError
from .split import request_span
from .tlp import KINDS, NONPOSTED, POSTED, STATUS_CA, STATUS_SC, STATUS_UR, Tlp

STATUS_NAMES = {"SC": STATUS_SC, "UR": STATUS_UR, "CA": STATUS_CA}

# event name -> names of its fields
EVENTS = {
    "window": ("port", "base", "size"),
    "linkup": ("port", "mps"),
    "linkdown": ("port",),
    "sweep": (),
    "weights": ("port", "vc0", "vc1"),
    "initfc": ("port", "vc", "kind", "header", "data"),
    "credit": ("port", "vc", "kind", "header", "data"),
    "write": ("source", "vc", "address", "bytes", "tag", "seed"),
    "read": ("source", "vc", "address", "bytes", "tag"),
    "message": ("source", "target", "number", "tag", "seed"),
    "completion": ("source", "vc", "rid", "tag", "bytes", "seed"),
}
TRANSFERS = ("write", "read", "message", "completion")
OPTIONAL = {
    "write": ("rid",),
    "read": ("rid",),
    "message": ("rid",),
    "completion": ("status",),
}


class StimulusError(ValueError):
    pass


@dataclass
class Event:
    line: int
    cycle: int
    name: str
    fields: dict


def _number(text):
    if text == "inf":
        return 0
    return int(text, 0)


def parse_line(text, line):
    words = text.split("#", 1)[0].split()
    if not words:
        return None
    if len(words) < 2:
        raise StimulusError(f"line {line}: expected a cycle and an event")
    cycle_text, name, *values = words
    if name not in EVENTS:
        raise StimulusError(f"line {line}: unknown event '{name}'")

    positional = [value for value in values if "=" not in value]
    named = dict(value.split("=", 1) for value in values if "=" in value)
    names = EVENTS[name]
    if len(positional) != len(names):
        raise StimulusError(f"line {line}: '{name}' takes {len(names)} fields, "
                            f"got {len(positional)}")
    unknown = set(named) - set(OPTIONAL.get(name, ()))
    if unknown:
        raise StimulusError(f"line {line}: unknown option {sorted(unknown)[0]}")

    try:
        cycle = int(cycle_text, 0)
        fields = {}
        for key, value in zip(names, positional):
            fields[key] = value.upper() if key == "kind" else _number(value)
        for key, value in named.items():
            fields[key] = value.upper() if key == "status" else int(value, 0)
    except ValueError as error:
        raise StimulusError(f"line {line}: {error}") from None

    if fields.get("kind", "P") not in KINDS:
        raise StimulusError(f"line {line}: kind must be P, NP or CPL")
    if fields.get("status", "SC") not in STATUS_NAMES:
        raise StimulusError(f"line {line}: status must be SC, UR or CA")
    return Event(line, cycle, name, fields)


def parse(text):
    events = []
    last_cycle = None
    transfers_started = False
    for number, line in enumerate(text.splitlines(), start=1):
        event = parse_line(line, number)
        if event is None:
            continue
        if last_cycle is not None and event.cycle < last_cycle:
            raise StimulusError(f"line {number}: cycle {event.cycle} goes backwards")
        if event.cycle != last_cycle:
            transfers_started = False
        if event.name in TRANSFERS:
            transfers_started = True
        elif transfers_started:
            raise StimulusError(f"line {number}: '{event.name}' follows a transfer "
                                f"of the same step")
        last_cycle = event.cycle
        events.append(event)
    return events


def _port(event, key="port", links_only=True):
    port = event.fields[key]
    limit = LINKS if links_only else PORTS
    if not 0 <= port < limit:
        raise StimulusError(f"line {event.line}: port {port} out of range")
    return port


def _vc(event):
    vc = event.fields["vc"]
    if vc not in (0, 1):
        raise StimulusError(f"line {event.line}: channel must be 0 or 1")
    return vc


def _request(event, kind):
    fields = event.fields
    source = _port(event, "source", links_only=False)
    byte_count = fields["bytes"]
    address = fields["address"]
    if not 1 <= byte_count <= 4096:
        raise StimulusError(f"line {event.line}: {byte_count} bytes out of range")
    if kind == NONPOSTED and address // 4096 != (address + byte_count - 1) // 4096:
        raise StimulusError(f"line {event.line}: a read may not cross a 4 KB boundary")
    dw_address, length, first_be, last_be = request_span(address, byte_count)
    with_data = kind == POSTED
    data = payload_words(fields["seed"], length) if with_data else ()
    return source, Tlp(vc=_vc(event), kind=kind, length=length,
                       requester=fields.get("rid", port_id(source)), tag=fields["tag"],
                       with_data=with_data, address=dw_address, first_be=first_be,
                       last_be=last_be, data=data)


def _message(event):
    fields = event.fields
    source = _port(event, "source", links_only=False)
    target = _port(event, "target", links_only=False)
    header = (port_id(target) << 48) | (fields["number"] & 0xFFFFFFFF)
    return source, Tlp(vc=1, kind=POSTED, length=1,
                       requester=fields.get("rid", port_id(source)), tag=fields["tag"],
                       with_data=True, message=True, address=header,
                       data=payload_words(fields["seed"], 1))


def apply(crossbar, event):
    fields = event.fields
    name = event.name
    if name == "window":
        crossbar.set_window(_port(event), fields["base"], fields["size"])
    elif name == "linkup":
        crossbar.link_up(_port(event), fields["mps"])
    elif name == "linkdown":
        crossbar.link_down(_port(event))
    elif name == "sweep":
        crossbar.sweep()
    elif name == "weights":
        crossbar.links[_port(event)].set_weights(fields["vc0"], fields["vc1"])
    elif name == "initfc":
        crossbar.links[_port(event)].initialize_credits(
            _vc(event), fields["kind"], fields["header"], fields["data"])
    elif name == "credit":
        crossbar.links[_port(event)].return_credits(
            _vc(event), fields["kind"], fields["header"], fields["data"])
    elif name == "write":
        crossbar.submit(*_request(event, POSTED))
    elif name == "read":
        crossbar.submit(*_request(event, NONPOSTED))
    elif name == "message":
        crossbar.submit(*_message(event))
    elif name == "completion":
        status = STATUS_NAMES[fields.get("status", "SC")]
        if status == STATUS_SC and fields["bytes"] < 1:
            raise StimulusError(f"line {event.line}: a successful completion carries bytes")
        crossbar.completion(_port(event, "source"), _vc(event), fields["rid"], fields["tag"],
                            fields["bytes"], fields["seed"], status)


def run(events):
    crossbar = Crossbar()
    index = 0
    while index < len(events):
        cycle = events[index].cycle
        while index < len(events) and events[index].cycle == cycle:
            event = events[index]
            try:
                apply(crossbar, event)
            except (ModelError, CreditError) as error:
                raise StimulusError(f"line {event.line}: {error}") from None
            index += 1
        crossbar.settle()
    return crossbar


def run_text(text):
    return run(parse(text))


__all__ = ["HOST", "Event", "StimulusError", "parse", "parse_line", "run", "run_text"]
