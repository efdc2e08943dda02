# ============================================================================
# test_ordering.py : passing rules, epochs, channel arbitration, sequences
# ============================================================================

import unittest

import support
from rootcard_model.tlp import COMPLETION, NONPOSTED, POSTED, STATUS_CA

P, NP, CPL = POSTED, NONPOSTED, COMPLETION


def kinds(sent):
    return [item.piece.kind for item in sent]


class PassingTest(unittest.TestCase):

    def test_arrival_order_when_nothing_blocks(self):
        link, _ = support.open_link()
        link.commit(support.read(0x1000, 4, tag=1))
        link.commit(support.completion(0, 8))
        link.commit(support.write(0x2000, 4))
        link.commit(support.read(0x3000, 4, tag=2))
        self.assertEqual(kinds(support.drain(link)), [NP, CPL, P, NP])

    def test_posted_passes_blocked_nonposted(self):
        link, _ = support.open_link(credits={(0, NP): (0, 0)})
        link.commit(support.read(0x1000, 4))
        link.commit(support.write(0x2000, 4))
        self.assertEqual(kinds(support.drain(link)), [P])
        link.return_credits(0, NP, 1, 0)
        self.assertEqual(kinds(support.drain(link)), [NP])

    def test_posted_passes_blocked_completion(self):
        link, _ = support.open_link(credits={(0, CPL): (4, 0)})
        link.commit(support.completion(0, 8))
        link.commit(support.write(0x2000, 4))
        self.assertEqual(kinds(support.drain(link)), [P])

    def test_older_of_nonposted_and_completion_first(self):
        link, _ = support.open_link()
        link.commit(support.completion(0, 8))
        link.commit(support.read(0x1000, 4, tag=1))
        link.commit(support.completion(4, 8, tag=2))
        self.assertEqual(kinds(support.drain(link)), [CPL, NP, CPL])

    def test_completion_passes_older_nonposted_without_credit(self):
        link, _ = support.open_link(credits={(0, NP): (1, 0)})
        link.commit(support.read(0x1000, 4, tag=1))
        link.commit(support.read(0x2000, 4, tag=2))
        link.commit(support.completion(0, 8))
        self.assertEqual(kinds(support.drain(link)), [NP, CPL])
        link.return_credits(0, NP, 1, 0)
        self.assertEqual(kinds(support.drain(link)), [NP])

    def test_completion_passes_blocked_nonposted(self):
        link, _ = support.open_link(credits={(0, NP): (0, 0)})
        link.commit(support.read(0x1000, 4))
        link.commit(support.completion(0, 8))
        self.assertEqual(kinds(support.drain(link)), [CPL])

    def test_nonposted_passes_blocked_completion(self):
        link, _ = support.open_link(credits={(0, CPL): (0, 4)})
        link.commit(support.completion(0, 8))
        link.commit(support.read(0x1000, 4))
        self.assertEqual(kinds(support.drain(link)), [NP])

    def test_nothing_passes_a_posted_write(self):
        link, _ = support.open_link(credits={(0, P): (4, 0)})
        link.commit(support.write(0x1000, 4))
        link.commit(support.read(0x1000, 4))
        link.commit(support.completion(0, 8))
        link.commit(support.write(0x2000, 4))
        self.assertEqual(support.drain(link), [])
        link.return_credits(0, P, 0, 2)
        self.assertEqual(kinds(support.drain(link)), [P, NP, CPL, P])

    def test_posted_writes_keep_their_order(self):
        link, _ = support.open_link(credits={(0, P): (4, 4)})
        link.commit(support.write(0x1000, 128))
        link.commit(support.write(0x2000, 4))
        self.assertEqual(support.drain(link), [])

    def test_epochs_are_per_channel(self):
        link, _ = support.open_link(credits={(1, P): (0, 0)})
        link.commit(support.write(0x1000, 4, vc=1))
        link.commit(support.read(0x2000, 4))
        self.assertEqual([(item.vc, item.piece.kind) for item in support.drain(link)],
                         [(0, NP)])


class SplitOrderTest(unittest.TestCase):
    """A read of the last bytes of a split write, second half starved."""

    def setUp(self):
        self.link, _ = support.open_link(max_payload=128, credits={(0, P): (8, 12)})
        self.link.commit(support.write(0x0FC0, 256, seed=7))
        self.link.commit(support.read(0x10BC, 4, tag=3))
        self.link.commit(support.completion(0x10, 4))

    def test_read_waits_for_last_piece(self):
        sent = support.drain(self.link)
        self.assertEqual(support.describe(sent), [(0, P, 0x0FC0, 16), (0, P, 0x1000, 32)])
        self.assertEqual(self.link.granted_posted[0], 0)
        self.link.return_credits(0, P, 0, 4)
        sent = support.drain(self.link)
        self.assertEqual(support.describe(sent),
                         [(0, P, 0x1080, 16), (0, NP, 0x10BC, 1), (0, CPL, 0x10, 1)])
        self.assertEqual(self.link.granted_posted[0], 1)

    def test_epoch_counts_requests_not_pieces(self):
        self.assertEqual(self.link.committed_posted[0], 1)
        self.assertEqual([entry.epoch for entry in self.link.queues[0][NP]], [1])

    def test_retraining_to_256_leaves_nothing_waiting(self):
        support.drain(self.link)
        self.link.link_down()
        self.link.link_up(256)
        for kind in (P, NP, CPL):
            self.link.initialize_credits(0, kind, 0, 0)
        self.link.commit(support.write(0x0FC0, 256))
        self.link.commit(support.completion(0x10, 4))
        sent = support.drain(self.link)
        self.assertEqual(support.describe(sent),
                         [(0, P, 0x0FC0, 16), (0, P, 0x1000, 48), (0, CPL, 0x10, 1)])
        self.assertEqual(self.link.pending(), 0)


class ChannelArbitrationTest(unittest.TestCase):

    def test_vc1_queue_drains_before_next_vc0(self):
        link, _ = support.open_link()
        for index in range(3):
            link.commit(support.write(0x1000 * index, 256))
        for index in range(6):
            link.commit(support.write(0x100 + 4 * index, 4, vc=1))
        self.assertEqual([item.vc for item in support.drain(link)], [1] * 6 + [0] * 3)

    def test_vc1_waits_for_at_most_one_vc0_tlp(self):
        link, _ = support.open_link()
        link.commit(support.write(0x1000, 4))
        self.assertEqual(len(support.drain(link)), 1)
        for index in range(4):
            link.commit(support.write(0x1000 * index, 256))
        for index in range(6):
            link.commit(support.write(0x100 + 4 * index, 4, vc=1))
        self.assertEqual([item.vc for item in support.drain(link)], [1] * 6 + [0] * 4)

    def test_weights_set_run_lengths(self):
        link, _ = support.open_link()
        link.set_weights(2, 3)
        link.run = 2
        for index in range(6):
            link.commit(support.write(0x1000 + 4 * index, 4))
            link.commit(support.write(0x2000 + 4 * index, 4, vc=1))
        self.assertEqual([item.vc for item in support.drain(link)],
                         [1, 1, 1, 0, 0, 1, 1, 1, 0, 0, 0, 0])

    def test_vc1_granted_while_vc0_blocked(self):
        link, _ = support.open_link(credits={(0, P): (0, 0)})
        link.commit(support.write(0x1000, 4))
        link.commit(support.write(0x2000, 4, vc=1))
        self.assertEqual([item.vc for item in support.drain(link)], [1])


class SequenceTest(unittest.TestCase):

    def test_spaces_count_apart(self):
        link, _ = support.open_link()
        link.set_weights(1, 1)
        for index in range(3):
            link.commit(support.write(0x1000 + 4 * index, 4))
            link.commit(support.write(0x2000 + 4 * index, 4, vc=1))
        sent = support.drain(link)
        self.assertEqual([(item.vc, item.sequence) for item in sent],
                         [(1, 0), (0, 0), (1, 1), (0, 1), (1, 2), (0, 2)])
        for item in sent:
            self.assertEqual(item.symbols[1] >> 7, item.vc)
            self.assertEqual(item.symbols[2], item.sequence)

    def test_sequence_wraps_at_4096(self):
        link, _ = support.open_link()
        link.sequence[0] = 4095
        link.commit(support.write(0x1000, 4))
        link.commit(support.write(0x1004, 4))
        self.assertEqual([item.sequence for item in support.drain(link)], [4095, 0])
        self.assertEqual(link.stream[0].symbols[1:3], [0x00F, 0x0FF])

    def test_link_up_restarts_numbering(self):
        link, _ = support.open_link()
        link.commit(support.write(0x1000, 4))
        support.drain(link)
        link.link_down()
        link.link_up(128)
        link.initialize_credits(0, P, 0, 0)
        link.commit(support.write(0x1000, 4))
        support.drain(link)
        self.assertEqual([item.sequence for item in link.stream], [0, 0])


class EgressLinkDownTest(unittest.TestCase):

    def test_aborts_and_discards(self):
        link, released = support.open_link(credits={(0, NP): (1, 0), (0, P): (0, 0),
                                                    (1, P): (0, 0)})
        link.commit(support.read(0x1000, 64, requester=0x0100, tag=1))
        link.commit(support.read(0x1044, 8, requester=0x0100, tag=2))
        link.commit(support.write(0x2000, 4))
        link.commit(support.write(0x3000, 4, vc=1, source=4))
        support.drain(link)
        aborts = link.link_down()
        self.assertEqual([(item.tag, item.status, item.byte_count, item.lower_address)
                          for item in aborts],
                         [(1, STATUS_CA, 64, 0x00), (2, STATUS_CA, 8, 0x44)])
        self.assertEqual(released, [4])
        self.assertEqual(link.discarded, 2)
        self.assertEqual(link.pending(), 0)


if __name__ == "__main__":
    unittest.main()
