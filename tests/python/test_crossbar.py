# ============================================================================
# test_crossbar.py : routing, VC1 places, tables and link down
# ============================================================================

import unittest

import support  # noqa: F401
from rootcard_model import run_text
from rootcard_model.tlp import COMPLETION, STATUS_CA, STATUS_SC, STATUS_UR

PREAMBLE = """
0 window 0 0x10000000 0x1000000
0 window 1 0x11000000 0x1000000
0 window 2 0x12000000 0x1000000
0 window 3 0x13000000 0x1000000
0 window 4 0x14000000 0x1000000
""" + "".join(f"""
0 linkup {port} 256
0 initfc {port} 0 P 0 0
0 initfc {port} 0 NP 0 0
0 initfc {port} 0 CPL 0 0
0 initfc {port} 1 P 0 0
""" for port in range(5))


def model(text):
    return run_text(PREAMBLE + text)


def pieces(crossbar, port):
    return [sent.piece for sent in crossbar.links[port].stream]


class RoutingTest(unittest.TestCase):

    def test_requests_follow_windows(self):
        crossbar = model("""
10 write 5 0 0x12000100 8 1 0x1
10 read 0 0 0x14000040 64 2
""")
        self.assertEqual([piece.address for piece in pieces(crossbar, 2)], [0x12000100])
        read = pieces(crossbar, 4)[0]
        self.assertEqual((read.requester, read.tag, read.length), (0x0100, 2, 16))

    def test_own_window_and_no_window_are_unsupported(self):
        crossbar = model("""
10 read 1 0 0x11000000 4 5
10 read 1 0 0x20000000 4 6
10 write 1 0 0x20000000 4 7 0x1
10 message 1 1 9 8 0x1
""")
        answers = [(piece.tag, piece.status) for piece in pieces(crossbar, 1)]
        self.assertEqual(answers, [(5, STATUS_UR), (6, STATUS_UR)])
        self.assertEqual(crossbar.counters["no_route"], 4)
        self.assertFalse(crossbar.vc1_busy[1])

    def test_message_routed_by_target_bus(self):
        crossbar = model("10 message 0 3 42 9 0x1234\n")
        message = pieces(crossbar, 3)[0]
        self.assertTrue(message.message)
        self.assertEqual(message.address, (0x0400 << 48) | 42)

    def test_completion_uses_table(self):
        crossbar = model("""
10 read 5 0 0x13000FF0 16 8
20 completion 3 0 0x0000 8 8 0xA
30 completion 3 0 0x0000 8 8 0xB
""")
        host = [(item.lower_address, item.byte_count, item.completer)
                for item in crossbar.host]
        self.assertEqual(host, [(0x70, 16, 0x0400), (0x78, 8, 0x0400)])
        self.assertEqual(crossbar.links[3].table, {})

    def test_unexpected_completion_dropped(self):
        crossbar = model("10 completion 3 0 0x0000 8 8 0xA\n")
        self.assertEqual(crossbar.counters["unexpected_completion"], 1)
        self.assertEqual(crossbar.host, [])


class Vc1PlaceTest(unittest.TestCase):

    STEPS = """
0 initfc 2 1 P 1 1
10 message 0 2 1 0 0x1
10 message 5 2 2 0 0x2
10 message 5 2 3 0 0x3
"""

    def test_second_trigger_waits_for_release(self):
        crossbar = model(self.STEPS)
        self.assertEqual(len(pieces(crossbar, 2)), 1)
        self.assertEqual(crossbar.links[2].pending(), 1)
        self.assertEqual(len(crossbar.vc1_waiting[5]), 1)
        crossbar = model(self.STEPS + "20 credit 2 1 P 1 1\n")
        self.assertEqual(len(pieces(crossbar, 2)), 2)
        self.assertEqual(crossbar.links[2].pending(), 1)
        self.assertEqual(len(crossbar.vc1_waiting[5]), 0)
        crossbar = model(self.STEPS + "20 credit 2 1 P 1 1\n30 credit 2 1 P 1 1\n")
        self.assertEqual([piece.address & 0xFF for piece in pieces(crossbar, 2)], [1, 2, 3])
        self.assertFalse(crossbar.vc1_busy[5])

    def test_grant_releases_place(self):
        crossbar = model(self.STEPS)
        self.assertFalse(crossbar.vc1_busy[0])
        self.assertTrue(crossbar.vc1_busy[5])

    def test_discard_releases_place(self):
        crossbar = model(self.STEPS + "20 linkdown 2\n")
        self.assertFalse(crossbar.vc1_busy[5])
        self.assertEqual(crossbar.links[2].discarded, 2)

    def test_retrained_slot_keeps_its_place_taken(self):
        steps = """
0 initfc 2 1 P 1 1
10 message 5 2 1 0 0x1
10 message 0 2 2 0 0x2
20 linkdown 0
30 linkup 0 256
40 message 0 2 3 0 0x3
"""
        crossbar = model(steps)
        self.assertEqual(len(pieces(crossbar, 2)), 1)
        self.assertEqual(len(crossbar.vc1_waiting[0]), 1)
        crossbar = model(steps + "50 credit 2 1 P 1 1\n60 credit 2 1 P 1 1\n")
        self.assertEqual([piece.address & 0xFF for piece in pieces(crossbar, 2)], [1, 2, 3])

    def test_vc1_read_answered_at_ingress(self):
        crossbar = model("0 initfc 0 1 CPL 0 0\n10 read 0 1 0x12000000 4 6\n")
        answer = pieces(crossbar, 0)[0]
        self.assertEqual((answer.vc, answer.kind, answer.status, answer.tag),
                         (1, COMPLETION, STATUS_UR, 6))
        self.assertEqual(pieces(crossbar, 2), [])
        self.assertFalse(crossbar.vc1_busy[0])

    def test_long_vc1_write_dropped_at_ingress(self):
        crossbar = model("10 write 0 1 0x12000000 8 0 0x1\n")
        self.assertEqual(crossbar.counters["ingress_dropped"], 1)
        self.assertEqual(pieces(crossbar, 2), [])


class LinkDownTest(unittest.TestCase):
    """A card pulled with reads outstanding and queued in both directions."""

    def setUp(self):
        self.crossbar = model("""
0 initfc 3 0 NP 1 0
10 read 5 0 0x13000000 4096 1
20 completion 3 0 0x0000 1 1024 0x5
30 read 1 0 0x13002000 512 7
40 write 1 0 0x14000000 16 0 0x9
40 read 1 0 0x14001000 256 9
50 linkdown 3
""")

    def test_host_gets_abort_for_rest(self):
        completions = [(item.status, item.byte_count, item.lower_address, item.with_data)
                       for item in self.crossbar.host]
        self.assertEqual(completions[-1], (STATUS_CA, 3072, 0x00, False))
        self.assertEqual([item.byte_count for item in self.crossbar.host], [4096, 3072])

    def test_queued_read_gets_abort_on_its_link(self):
        answer = pieces(self.crossbar, 1)[-1]
        self.assertEqual((answer.kind, answer.tag, answer.status, answer.byte_count),
                         (COMPLETION, 7, STATUS_CA, 512))

    def test_other_links_unaffected(self):
        self.assertEqual(len(pieces(self.crossbar, 4)), 2)
        self.assertFalse(self.crossbar.links[4].table[(0x0200, 9)].dead)

    def test_completion_in_flight_counts_first(self):
        crossbar = model("""
10 read 5 0 0x13000000 256 1
20 completion 3 0 0x0000 1 128 0x5
21 linkdown 3
""")
        self.assertEqual([(item.status, item.byte_count) for item in crossbar.host],
                         [(STATUS_SC, 256), (STATUS_CA, 128)])


class DeadEntryTest(unittest.TestCase):

    STEPS = """
10 read 1 0 0x14000000 256 9
20 linkdown 1
30 linkup 1 256
30 initfc 1 0 P 0 0
30 initfc 1 0 NP 0 0
30 initfc 1 0 CPL 0 0
40 read 1 0 0x14000100 64 9
40 read 1 0 0x14000200 64 10
"""

    def test_completion_to_dead_entry_discarded(self):
        crossbar = model(self.STEPS + "50 completion 4 0 0x0200 9 128 0x1\n")
        self.assertEqual(crossbar.counters["dead_completion"], 1)
        self.assertEqual(pieces(crossbar, 1), [])

    def test_same_tag_held_until_entry_retires(self):
        crossbar = model(self.STEPS)
        self.assertEqual(len(pieces(crossbar, 4)), 1)
        self.assertEqual(len(crossbar.held[(1, 0)]), 2)
        crossbar = model(self.STEPS + "50 completion 4 0 0x0200 9 256 0x1\n")
        reads = [(piece.tag, piece.address) for piece in pieces(crossbar, 4)]
        self.assertEqual(reads, [(9, 0x14000000), (9, 0x14000100), (10, 0x14000200)])
        self.assertEqual(crossbar.held, {})
        self.assertFalse(crossbar.links[4].table[(0x0200, 9)].dead)

    def test_queued_request_of_removed_card_is_dead(self):
        crossbar = model("""
0 initfc 4 0 NP 1 0
10 read 5 0 0x14000000 64 1
10 read 1 0 0x14000100 64 4
20 linkdown 1
30 credit 4 0 NP 1 0
""")
        self.assertEqual(crossbar.links[4].pending(), 0)
        entry = crossbar.links[4].table[(0x0200, 4)]
        self.assertTrue(entry.dead)
        self.assertFalse(crossbar.links[4].table[(0x0000, 1)].dead)


if __name__ == "__main__":
    unittest.main()


class TimeoutTest(unittest.TestCase):
    """A read whose completions are lost times out at the third sweep."""

    STEPS = """
10 read 0 0 0x12000024 13 4
20 completion 2 0 0x0100 4 3 0x7
30 sweep
40 sweep
"""

    def test_live_entry_kept_for_two_sweeps(self):
        crossbar = model(self.STEPS)
        self.assertEqual(len(pieces(crossbar, 0)), 1)
        self.assertFalse(crossbar.links[2].table[(0x0100, 4)].dead)

    def test_third_sweep_answers_bytes_owed(self):
        crossbar = model(self.STEPS + "50 sweep\n")
        answer = pieces(crossbar, 0)[-1]
        self.assertEqual((answer.tag, answer.status, answer.byte_count, answer.lower_address),
                         (4, STATUS_CA, 10, 0x27))
        self.assertTrue(crossbar.links[2].table[(0x0100, 4)].dead)

    def test_late_completion_discarded(self):
        crossbar = model(self.STEPS + "50 sweep\n60 completion 2 0 0x0100 4 10 0x8\n")
        self.assertEqual(crossbar.counters["dead_completion"], 1)
        self.assertEqual(len(pieces(crossbar, 0)), 2)

    def test_same_tag_held_until_retired(self):
        steps = self.STEPS + "50 sweep\n60 read 0 0 0x13000000 4 4\n70 sweep\n"
        crossbar = model(steps)
        self.assertEqual(pieces(crossbar, 3), [])
        crossbar = model(steps + "80 sweep\n")
        self.assertNotIn((0x0100, 4), crossbar.links[2].table)
        self.assertEqual(len(pieces(crossbar, 3)), 1)

    def test_dead_entry_retires_at_third_sweep(self):
        crossbar = model("""
10 read 1 0 0x14000000 64 9
20 linkdown 1
30 sweep
40 sweep
50 sweep
""")
        self.assertEqual(crossbar.links[4].table, {})
        self.assertEqual(crossbar.counters["unexpected_completion"], 0)
