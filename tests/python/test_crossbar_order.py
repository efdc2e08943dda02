# ============================================================================
# test_crossbar_order.py : inputs presenting in one cycle
# ============================================================================

import unittest

import support  # noqa: F401
from support import read, write
from test_crossbar import model, pieces


def sources(crossbar, port):
    return [piece.requester >> 8 for piece in pieces(crossbar, port)]


def writes_from(*ports):
    return {port: [write(0x12000000 + 0x100 * port, 8, requester=(port + 1) << 8)]
            for port in ports}


def reads_from(*ports):
    return {port: [read(0x12000000 + 0x100 * port, 8, requester=(port + 1) << 8, tag=port)]
            for port in ports}


class RoundRobinTest(unittest.TestCase):

    def test_output_takes_inputs_in_turn(self):
        crossbar = model("")
        crossbar.present(writes_from(0, 1))
        crossbar.present(writes_from(0, 1, 3))
        crossbar.settle()
        self.assertEqual(sources(crossbar, 2), [1, 2, 4, 1, 2])

    def test_pointer_per_kind(self):
        crossbar = model("")
        crossbar.present(writes_from(1))
        crossbar.present(reads_from(1, 3))
        crossbar.present(writes_from(1, 3))
        crossbar.settle()
        self.assertEqual(sources(crossbar, 2), [2, 2, 4, 4, 2])


class InputOrderTest(unittest.TestCase):

    def test_read_waits_for_posted_of_its_input(self):
        crossbar = model("")
        batch = {0: [write(0x12000040, 4, requester=0x0100, seed=7),
                     read(0x12000040, 4, requester=0x0100, tag=1)],
                 1: [read(0x12000080, 4, requester=0x0200, tag=2)]}
        order = crossbar.present(batch)
        self.assertEqual([(source, transfer.kind) for source, transfer in order],
                         [(0, "P"), (1, "NP"), (0, "NP")])

    def test_posted_passes_held_read(self):
        crossbar = model("""
10 read 1 0 0x14000000 256 9
20 linkdown 1
30 linkup 1 256
30 initfc 1 0 P 0 0
30 initfc 1 0 NP 0 0
30 initfc 1 0 CPL 0 0
""")
        batch = {1: [read(0x14000100, 64, requester=0x0200, tag=9),
                     write(0x14000200, 8, requester=0x0200)]}
        crossbar.present(batch)
        crossbar.settle()
        self.assertEqual([piece.kind for piece in pieces(crossbar, 4)], ["NP", "P"])
        self.assertEqual(len(crossbar.held[(1, 0)]), 1)


if __name__ == "__main__":
    unittest.main()
