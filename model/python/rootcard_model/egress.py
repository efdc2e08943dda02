# ============================================================================
# egress.py : transmit assembler and link layer of one link
# ============================================================================

from collections import deque
from dataclasses import dataclass, field

from .credits import CreditPool, credit_need
from .framing import frame_tlp
from .split import split_completion, split_write
from .tlp import (COMPLETION, KINDS, NONPOSTED, POSTED, STATUS_CA, STATUS_UR, Tlp,
                  first_byte_offset, request_byte_count, tlp_bytes)

CROSSBAR_SOURCE = -1
RESET_WEIGHTS = (1, 8)


class ModelError(ValueError):
    pass


@dataclass
class QueueEntry:
    transfer: Tlp
    pieces: list
    epoch: int
    order: int
    dead: bool = False
    age: int = 0
    tracked: bool = True


@dataclass
class TableEntry:
    requester: int
    tag: int
    vc: int
    outstanding: int
    lower_address: int
    dead: bool = False
    age: int = 0


@dataclass
class Sent:
    vc: int
    sequence: int
    symbols: list
    piece: Tlp = field(repr=False)


def error_completion(request, status, outstanding=None, lower_address=None):
    """Completion without data that ends a read with an error status."""
    if outstanding is None:
        outstanding = request_byte_count(request.length, request.first_be, request.last_be)
        lower_address = (request.address + first_byte_offset(request.first_be)) & 0x7F
    return Tlp(vc=request.vc, kind=COMPLETION, length=0, requester=request.requester,
               tag=request.tag, with_data=False, status=status, byte_count=outstanding,
               lower_address=lower_address, source=CROSSBAR_SOURCE)


class EgressLink:
    """Queues, splitter, credits, arbiter and sequence numbers of one link.

    The model works on the order of events, not on cycles: every call to
    arbitrate() grants until nothing is eligible, and the wire is taken to
    drain at once, so each channel's waiting place is always free.
    """

    def __init__(self, port, release):
        self.port = port
        self.release = release
        self.up = False
        self.weights = list(RESET_WEIGHTS)
        self.stream = []
        self.discarded = 0
        self._clear(128)

    def _clear(self, max_payload):
        self.max_payload = max_payload
        self.queues = [{kind: deque() for kind in KINDS} for _ in range(2)]
        self.credits = [{kind: CreditPool() for kind in KINDS} for _ in range(2)]
        self.committed_posted = [0, 0]
        self.granted_posted = [0, 0]
        self.sequence = [0, 0]
        self.table = {}
        self.order = 0
        self.last_vc = 0
        self.run = self.weights[0]

    # link state

    def link_up(self, max_payload):
        if max_payload not in (128, 256):
            raise ModelError(f"maximum payload {max_payload} is not 128 or 256")
        self._clear(max_payload)
        self.up = True

    def link_down(self):
        """Flush the link, returning the Completer Abort completions it owes.

        The aborts follow the order in which the requests were committed:
        the table in grant order, then the queued requests.
        """
        aborts = []
        for entry in self.table.values():
            if not entry.dead:
                request = Tlp(vc=entry.vc, kind=NONPOSTED, length=1,
                              requester=entry.requester, tag=entry.tag, with_data=False)
                aborts.append(error_completion(request, STATUS_CA, entry.outstanding,
                                               entry.lower_address))
        for vc in range(2):
            for kind in KINDS:
                for entry in self.queues[vc][kind]:
                    if kind == NONPOSTED:
                        if not entry.dead:
                            aborts.append(error_completion(entry.transfer, STATUS_CA))
                    else:
                        self.discarded += 1
                        if vc == 1:
                            self.release(entry.transfer.source)
        self.up = False
        self._clear(self.max_payload)
        return aborts

    def mark_dead(self, is_dead):
        """Mark table entries and queued requests of removed requesters."""
        for entry in self.table.values():
            if is_dead(entry.requester):
                entry.dead = True
        for entry in self.queues[0][NONPOSTED] + self.queues[1][NONPOSTED]:
            if is_dead(entry.transfer.requester):
                entry.dead = True

    def sweep(self):
        """Age every entry, queued requests included, by one sweep.

        The third sweep that an entry meets times out a live entry, which is
        marked dead and answered with Completer Abort for its bytes
        outstanding, and retires a dead one. A timed-out entry retires at
        the second sweep after its answer. Returns the answers.
        """
        answers = []
        for key, entry in list(self.table.items()):
            if entry.age < 2:
                entry.age += 1
            elif entry.dead:
                del self.table[key]
            else:
                request = Tlp(vc=entry.vc, kind=NONPOSTED, length=1,
                              requester=entry.requester, tag=entry.tag, with_data=False)
                answers.append(error_completion(request, STATUS_CA, entry.outstanding,
                                                entry.lower_address))
                entry.dead = True
                entry.age = 1
        for entry in self.queues[0][NONPOSTED] + self.queues[1][NONPOSTED]:
            if not entry.tracked:
                continue
            if entry.age < 2:
                entry.age += 1
            elif entry.dead:
                entry.tracked = False
            else:
                answers.append(error_completion(entry.transfer, STATUS_CA))
                entry.dead = True
                entry.age = 1
        return answers

    def dead_match(self, requester, tag):
        entry = self.table.get((requester, tag))
        if entry is not None and entry.dead:
            return True
        return any(queued.dead and queued.tracked and queued.transfer.requester == requester
                   and queued.transfer.tag == tag
                   for queued in self.queues[0][NONPOSTED] + self.queues[1][NONPOSTED])

    def set_weights(self, vc0, vc1):
        if vc0 < 1 or vc1 < 1:
            raise ModelError("channel weights are at least one TLP")
        self.weights = [vc0, vc1]

    def initialize_credits(self, vc, kind, header, data):
        self.credits[vc][kind].initialize(header, data)

    def return_credits(self, vc, kind, header, data):
        self.credits[vc][kind].give(header, data)

    # queues

    def commit(self, transfer):
        """Take a transfer from the crossbar; returns completions owed for it."""
        if not self.up:
            self.discarded += 1
            if transfer.vc == 1:
                self.release(transfer.source)
            if transfer.kind == NONPOSTED:
                return [error_completion(transfer, STATUS_UR)]
            return []

        vc = transfer.vc
        if transfer.kind == POSTED:
            pieces = split_write(transfer, self.max_payload)
            epoch = 0
            self.committed_posted[vc] += 1
        elif transfer.kind == NONPOSTED:
            pieces = [transfer]
            epoch = self.committed_posted[vc]
        else:
            pieces = split_completion(transfer, self.max_payload)
            epoch = self.committed_posted[vc]
        self.queues[vc][transfer.kind].append(QueueEntry(transfer, pieces, epoch, self.order))
        self.order += 1
        return []

    def eligible_head(self, vc):
        # The oldest head that can go now, credits included, so a completion
        # passes a read only when the read lacks credits
        best = None
        for kind in KINDS:
            queue = self.queues[vc][kind]
            if not queue:
                continue
            entry = queue[0]
            if kind != POSTED and self.granted_posted[vc] < entry.epoch:
                continue
            if not self.credits[vc][kind].fits(*credit_need(entry.pieces[0])):
                continue
            if best is None or entry.order < best[0].order:
                best = (entry, kind)
        return best

    def choose_channel(self):
        ready = [vc for vc in range(2) if self.eligible_head(vc)]
        if not ready:
            return None
        if len(ready) == 2:
            if self.run < self.weights[self.last_vc]:
                return self.last_vc
            return 1 - self.last_vc
        return ready[0]

    def grant(self):
        if not self.up:
            return False
        vc = self.choose_channel()
        if vc is None:
            return False
        if vc == self.last_vc:
            self.run += 1
        else:
            self.last_vc = vc
            self.run = 1

        entry, kind = self.eligible_head(vc)
        piece = entry.pieces.pop(0)
        self.credits[vc][kind].take(*credit_need(piece))
        if not entry.pieces:
            self.queues[vc][kind].popleft()
            if kind == POSTED:
                self.granted_posted[vc] += 1

        self._send(vc, piece)

        if kind == NONPOSTED and entry.tracked:
            key = (piece.requester, piece.tag)
            if key in self.table:
                raise ModelError(f"link {self.port}: requester {piece.requester:04X} "
                                 f"tag {piece.tag:02X} already outstanding")
            self.table[key] = TableEntry(
                piece.requester, piece.tag, vc,
                request_byte_count(piece.length, piece.first_be, piece.last_be),
                (piece.address + first_byte_offset(piece.first_be)) & 0x7F, entry.dead, entry.age)
        if vc == 1:
            self.release(piece.source)
        return True

    def _send(self, vc, piece):
        symbols = frame_tlp(vc, self.sequence[vc], tlp_bytes(piece))
        self.stream.append(Sent(vc, self.sequence[vc], symbols, piece))
        self.sequence[vc] = (self.sequence[vc] + 1) % 4096

    def pending(self):
        return sum(len(queue) for channel in self.queues for queue in channel.values())
