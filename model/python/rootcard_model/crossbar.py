# ============================================================================
# crossbar.py : routing, VC1 places and outstanding-request tables
# ============================================================================

from collections import deque

from .data import payload_words
from .egress import CROSSBAR_SOURCE, EgressLink, ModelError, error_completion
from .tlp import COMPLETION, KINDS, NONPOSTED, POSTED, STATUS_SC, STATUS_UR, Tlp, tlp_bytes

LINKS = 5
HOST = 5
PORTS = 6


def port_bus(port):
    return 0 if port == HOST else port + 1


def port_id(port):
    return port_bus(port) << 8


def bus_port(identifier):
    bus = identifier >> 8
    if bus == 0:
        return HOST
    if 1 <= bus <= LINKS:
        return bus - 1
    return None


class Crossbar:
    """Six-port crossbar with the five egress links behind it."""

    def __init__(self):
        self.links = [EgressLink(port, self._released) for port in range(LINKS)]
        self.windows = {}
        self.host = []
        self.counters = {"no_route": 0, "unexpected_completion": 0, "dead_completion": 0,
                         "ingress_dropped": 0, "unsupported": 0}
        self.vc1_busy = [False] * PORTS
        self.vc1_waiting = [deque() for _ in range(PORTS)]
        self.held = {}
        self.releases = deque()
        self.host_sink = None
        self.last_input = {}

    # configuration and link events

    def set_window(self, port, base, size):
        if not 0 <= port < LINKS:
            raise ModelError(f"window of port {port}: only links have windows")
        self.windows[port] = (base, size)

    def link_up(self, port, max_payload):
        self.links[port].link_up(max_payload)

    def link_down(self, port):
        for completion in self.links[port].link_down():
            self._deliver(completion)
        for other in self.links:
            other.mark_dead(lambda requester: bus_port(requester) == port)
        for key in [key for key in self.held if key[0] == port]:
            del self.held[key]
        self.vc1_waiting[port].clear()
        self._retry_held()
        self.settle()

    def sweep(self):
        """One sweep of the tables: timed-out reads answered, dead entries retired."""
        for link in self.links:
            for answer in link.sweep():
                self._deliver(answer)
        self._retry_held()
        self.settle()

    # transfers from the stimulus

    def submit(self, source, transfer):
        transfer = transfer.with_(source=source)
        if transfer.vc == 1:
            if transfer.kind == NONPOSTED:
                self.counters["unsupported"] += 1
                self._deliver(error_completion(transfer, STATUS_UR))
                return
            if transfer.kind != POSTED or transfer.length > 1:
                self.counters["ingress_dropped"] += 1
                return
            if self.vc1_busy[source]:
                self.vc1_waiting[source].append(transfer)
                return
            self.vc1_busy[source] = True
        if transfer.kind == NONPOSTED:
            key = (source, transfer.vc)
            if self.held.get(key) or self._dead_match(transfer):
                self.held.setdefault(key, deque()).append(transfer)
                return
        self._route(transfer)

    def completion(self, source, vc, requester, tag, byte_count, seed, status):
        """A completion from the card on link source for an entry in its table."""
        table = self.links[source].table
        entry = table.get((requester, tag))
        if entry is None or entry.vc != vc:
            self.counters["unexpected_completion"] += 1
            return
        if byte_count > entry.outstanding:
            raise ModelError(f"completion of {byte_count} bytes with "
                             f"{entry.outstanding} outstanding")

        lower = entry.lower_address
        if status == STATUS_SC:
            length = ((lower & 3) + byte_count + 3) // 4
            completion = Tlp(vc=vc, kind=COMPLETION, length=length, requester=requester,
                             tag=tag, with_data=True, completer=port_id(source),
                             status=status, byte_count=entry.outstanding,
                             lower_address=lower, data=payload_words(seed, length))
            entry.outstanding -= byte_count
            entry.lower_address = (lower + byte_count) & 0x7F
        else:
            completion = Tlp(vc=vc, kind=COMPLETION, length=0, requester=requester,
                             tag=tag, with_data=False, completer=port_id(source),
                             status=status, byte_count=entry.outstanding,
                             lower_address=lower)
            entry.outstanding = 0

        if entry.outstanding == 0:
            del table[(requester, tag)]
        if entry.dead:
            self.counters["dead_completion"] += 1
            self._retry_held()
            return
        self._route(completion.with_(source=source))

    # inputs presenting in one cycle

    def present(self, batch):
        """Commit the transfers that several inputs present in one cycle.

        batch maps an input port to its transfers in arrival order. The
        kinds of an input move apart, and a non-posted request or completion
        waits for the posted transfers that its input took before it on its
        channel. Each output takes its inputs round-robin per channel and
        kind, starting after the input it took last. Returns the transfers
        in commit order.
        """
        waiting = {source: list(transfers) for source, transfers in batch.items()}
        order = []
        while any(waiting.values()):
            offers = {}
            for source in sorted(waiting):
                posted_ahead = set()
                heads = set()
                for transfer in waiting[source]:
                    key = (transfer.vc, transfer.kind)
                    if key in heads:
                        continue
                    heads.add(key)
                    if transfer.kind != POSTED and transfer.vc in posted_ahead:
                        continue
                    if transfer.kind == POSTED:
                        posted_ahead.add(transfer.vc)
                    port = self.destination(transfer.with_(source=source))
                    offers.setdefault((port, transfer.vc, transfer.kind), []).append(
                        (source, transfer))
            taken = []
            for (port, vc, kind), candidates in sorted(
                    offers.items(), key=lambda item: (str(item[0][0]), item[0][1],
                                                      KINDS.index(item[0][2]))):
                last = self.last_input.get((port, vc, kind), PORTS - 1)
                source, transfer = min(candidates,
                                       key=lambda item: (item[0] - last - 1) % PORTS)
                taken.append((source, transfer))
                if port is not None:
                    self.last_input[(port, vc, kind)] = source
            for source, transfer in taken:
                waiting[source].remove(transfer)
                order.append((source, transfer))
                self.submit(source, transfer)
        return order

    # routing

    def _dead_match(self, transfer):
        return any(link.dead_match(transfer.requester, transfer.tag) for link in self.links)

    def destination(self, transfer):
        if transfer.kind == COMPLETION:
            return bus_port(transfer.requester)
        if transfer.message:
            return bus_port(transfer.address >> 48)
        for port, (base, size) in sorted(self.windows.items()):
            if base <= transfer.address < base + size:
                return port
        return None

    def _route(self, transfer):
        port = self.destination(transfer)
        if port is not None and port == transfer.source and transfer.kind != COMPLETION:
            port = None
        if port is None:
            self.counters["no_route"] += 1
            if transfer.vc == 1:
                self.releases.append(transfer.source)
            if transfer.kind == NONPOSTED:
                self.counters["unsupported"] += 1
                self._deliver(error_completion(transfer, STATUS_UR))
            return
        self._deliver(transfer, port)

    def _deliver(self, transfer, port=None):
        if port is None:
            port = self.destination(transfer)
            if port is None:
                self.counters["no_route"] += 1
                return
        if 0 <= transfer.source < PORTS:
            self.last_input[(port, transfer.vc, transfer.kind)] = transfer.source
        if port == HOST:
            self.host.append(transfer)
            if transfer.vc == 1:
                self.releases.append(transfer.source)
            if self.host_sink is not None:
                self.host_sink(transfer)
            return
        for owed in self.links[port].commit(transfer):
            self._deliver(owed)

    # VC1 places and held requests

    def _released(self, source):
        self.releases.append(source)

    def _apply_releases(self):
        progress = False
        while self.releases:
            source = self.releases.popleft()
            progress = True
            if source == CROSSBAR_SOURCE:
                continue
            self.vc1_busy[source] = False
            if self.vc1_waiting[source]:
                transfer = self.vc1_waiting[source].popleft()
                self.vc1_busy[source] = True
                self._route(transfer)
        return progress

    def _retry_held(self):
        for key in list(self.held):
            queue = self.held[key]
            while queue and not self._dead_match(queue[0]):
                self._route(queue.popleft())
            if not queue:
                del self.held[key]

    def settle(self):
        """Grant on every link until nothing more can move."""
        while True:
            progress = self._apply_releases()
            for link in self.links:
                while link.grant():
                    progress = True
                progress = self._apply_releases() or progress
            if not progress:
                return

    def host_lines(self):
        return [(transfer.vc, tlp_bytes(transfer)) for transfer in self.host]
