# ============================================================================
# test_protocol_cases.py : protocol cases played on the reference model
# ============================================================================

import unittest

import support
from rootcard_model import run_text
from rootcard_model.tlp import COMPLETION, NONPOSTED, POSTED


def link_order(name, port):
    crossbar = run_text((support.CASES / f"{name}.stim").read_text())
    out = []
    for sent in crossbar.links[port].stream:
        piece = sent.piece
        out.append((piece.kind, piece.tag if piece.kind != POSTED else None))
    return out


class ProtocolCaseTest(unittest.TestCase):

    def test_oldest_head(self):
        self.assertEqual(link_order("proto_oldest_head", 2),
                         [(POSTED, None), (POSTED, None), (NONPOSTED, 3), (COMPLETION, 7),
                          (POSTED, None), (COMPLETION, 8), (NONPOSTED, 5)])

    def test_two_slot_egress(self):
        self.assertEqual(link_order("proto_two_slot_egress", 2),
                         [(NONPOSTED, 1), (COMPLETION, 7), (NONPOSTED, 2)])


if __name__ == "__main__":
    unittest.main()
