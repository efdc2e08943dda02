# ============================================================================
# test_peer_script.py : send lists and expected streams of the peer runs
# ============================================================================

import sys
import tempfile
import unittest
from pathlib import Path

import support

sys.path.insert(0, str(support.ROOT / "tb" / "top"))
import peer_script  # noqa: E402

SMALL = {"mps": 256, "writes": 24, "read_every": 4, "trigger_rounds": 3, "seed": 5,
         "base": peer_script.WINDOW_BASE}


def expected(outdir, port):
    lines = (outdir / f"card{port}.expect").read_text().splitlines()
    return [line.split() for line in lines if line.startswith("E ")]


class CompletionPieces(unittest.TestCase):

    def test_pieces_end_on_64_byte_boundaries(self):
        for mps in (128, 256):
            for address in (0x1000, 0x1024, 0x103F, 0x10C1):
                for count in (1, 63, 64, 65, 300, 1000, 1024):
                    pieces = peer_script.completion_pieces(address, count, mps)
                    self.assertEqual(sum(size for _, size in pieces), count)
                    self.assertEqual(pieces[0][0], address)
                    for (start, size), (following, _) in zip(pieces, pieces[1:]):
                        self.assertEqual(start + size, following)
                        self.assertEqual(following % 64, 0)
                    for start, size in pieces:
                        self.assertLessEqual((start & 3) + size, mps)

    def test_first_piece_fills_to_the_boundary(self):
        self.assertEqual(peer_script.completion_pieces(0x24, 300, 256), [(0x24, 220), (0x100, 80)])
        self.assertEqual(peer_script.completion_pieces(0x40, 256, 128), [(0x40, 128), (0xC0, 128)])


class SendLists(unittest.TestCase):

    def test_writes_go_to_the_other_slots_in_turn(self):
        items = peer_script.send_list(2, SMALL)
        writes = [item for item in items if item[0] == "W"]
        self.assertEqual(len(writes), SMALL["writes"])
        targets = [(item[2] - peer_script.WINDOW_BASE) // peer_script.WINDOW_SIZE for item in writes]
        self.assertEqual(targets[:4], [0, 1, 3, 4])
        self.assertTrue(all(item[3] == 256 and item[2] % 256 == 0 for item in writes))

    def test_reads_stay_inside_a_4_kb_page(self):
        items = peer_script.send_list(0, dict(SMALL, writes=200))
        reads = [item for item in items if item[0] == "R"]
        self.assertGreater(len(reads), 40)
        for _, _, address, size, _, _ in reads:
            self.assertEqual(address // 4096, (address + size - 1) // 4096)

    def test_fast_crc_matches_the_model(self):
        peer_script.use_fast_crc()


class Streams(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.out = Path(self.folder.name)
        peer_script.use_fast_crc()
        peer_script.write_run("small", SMALL, self.out, "test")

    def tearDown(self):
        self.folder.cleanup()

    def test_every_write_arrives_once_in_order(self):
        for source in range(5):
            items = peer_script.send_list(source, SMALL)
            for port in range(5):
                if port == source:
                    continue
                wanted = [item[5] for item in items if item[0] == "W"
                          and (item[2] - peer_script.WINDOW_BASE) // peer_script.WINDOW_SIZE == port]
                seeds = [int.from_bytes(bytes.fromhex(line[5][32:40]), "little")
                         for line in expected(self.out, port)
                         if line[1] == str(source) and line[3] == "0" and line[2] == "0"]
                self.assertEqual(seeds, wanted)

    def test_completions_cover_every_read(self):
        for source in range(5):
            items = peer_script.send_list(source, SMALL)
            asked = sum(item[3] for item in items if item[0] == "R")
            carried = 0
            for port in range(5):
                for line in expected(self.out, port):
                    if line[3] != "2":
                        continue
                    data = bytes.fromhex(line[5])
                    if data[8] != source + 1:
                        continue
                    length = ((data[2] & 3) << 8) | data[3]
                    count = ((data[6] & 0xF) << 8) | data[7] or 4096
                    carried += min(count, 4 * length - (data[11] & 3))
            self.assertEqual(carried, asked)

    def test_triggers_reach_their_slot(self):
        rounds = [int(line) for line in (self.out / "triggers.txt").read_text().splitlines()
                  if not line.startswith("#")]
        self.assertEqual(len(rounds), SMALL["trigger_rounds"])
        for port in range(5):
            messages = [line for line in expected(self.out, port) if line[2] == "1"]
            self.assertEqual(len(messages), 4 * rounds.count(port))


class Cases(unittest.TestCase):

    def parse(self, text):
        with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as handle:
            handle.write(text)
        try:
            return peer_script.read_cases(handle.name)
        finally:
            Path(handle.name).unlink()

    def test_project_cases_parse(self):
        runs = peer_script.read_cases(support.CASES / "peer_runs.txt")
        self.assertIn("rates_short", runs)
        self.assertIn("rates_long", runs)

    def test_bad_settings_fail(self):
        for text in ("run mps=64 writes=4\n", "run writes=0\n", "run colour=4 writes=4\n",
                     "run writes=4 base=0x1000\n",
                     "run writes=x\n", "run writes=4\nrun writes=5\n", "# nothing\n"):
            with self.assertRaises(peer_script.PeerError, msg=text):
                self.parse(text)


if __name__ == "__main__":
    unittest.main()
