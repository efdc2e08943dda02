# ============================================================================
# test_host_script.py : host run script generator
# ============================================================================

import sys
import tempfile
import unittest
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "tb" / "top"))

import host_script  # noqa: E402


class SlotMemoryTest(unittest.TestCase):
    def test_completions_cut_at_the_maximum_payload(self):
        pieces = host_script.slot_completions(1, 128, 0x1100_0105, 300)
        self.assertEqual([chunk for chunk, _ in pieces], [123, 128, 49])
        self.assertEqual(pieces[1][1], host_script.memory_seed(1, 0x1100_0180))

    def test_seed_follows_the_dword_address(self):
        step = host_script.PATTERN_STEP
        self.assertEqual((host_script.memory_seed(3, 0x40) + step) & 0xFFFFFFFF,
                         host_script.memory_seed(3, 0x44))


class CaseTest(unittest.TestCase):
    def run_case(self, text):
        with tempfile.TemporaryDirectory() as folder:
            out = Path(folder)
            host_script.write_case(text, "test", out, stream=False)
            return ((out / "script.txt").read_text(), (out / "host_bulk.rec").read_text(),
                    (out / "stimulus.txt").read_text())

    SETUP = "\n".join(["0 window 2 0x12000000 0x01000000", "0 linkup 2 256",
                       "0 initfc 2 0 P 0 0", "0 initfc 2 0 NP 0 0", "0 initfc 2 0 CPL 0 0"])

    def test_read_gets_completions_and_records(self):
        script, records, stimulus = self.run_case(
            self.SETUP + "\n10 hostframe bulk 0 0 0\n10 memread 5 0x12000080 512\n")
        self.assertIn("11 answer 2 5 128", stimulus)
        self.assertIn("11 answer 2 5 256", stimulus)
        self.assertEqual(len([line for line in records.splitlines() if line.startswith("8305")]), 3)
        self.assertIn("frame bulk 0 1 0 0305FF80 00000000 12000080", script)

    def test_silent_read_gets_no_completion(self):
        _, records, stimulus = self.run_case(
            self.SETUP + "\n10 hostframe bulk 0 0 0\n10 memread 5 0x12F00000 8\n")
        self.assertNotIn("answer", stimulus)
        self.assertNotIn("8305", records)

    def test_late_read_answered_after_its_delay(self):
        script, records, stimulus = self.run_case(
            self.SETUP + "\n10 hostframe bulk 0 0 0\n10 memread 5 0x12E03000 8\n"
            "100 hostframe bulk 1 0 0\n100 regread 6 0x0\n")
        self.assertIn(f"{10 + 3 * host_script.CYCLES_PER_10_US} answer 2 5 8", stimulus)
        self.assertLess(stimulus.index("100 regread"), stimulus.index("answer"))
        self.assertEqual([line[:4] for line in records.splitlines()[1:]], ["8106", "8305"])

    def test_frame_sent_ahead_of_the_next_step(self):
        script, _, _ = self.run_case(self.SETUP + "\n10 hostframe bulk 0 0 0\n10 regread 6 0x0\n"
                                     "80000 hostframe bulk 1 0 0\n80000 regread 7 0x0\n")
        lines = [line.split()[0] + (" " + line.split()[1] if line.startswith("frame") else "")
                 for line in script.splitlines()[1:] if not line.startswith(("mps", "initfc"))]
        self.assertEqual(lines, ["step", "step", "frame bulk", "delay_us", "step", "frame bulk"])

    def test_step_without_room_for_answers_fails(self):
        with self.assertRaises(host_script.CaseError):
            self.run_case(self.SETUP + "\n10 hostframe bulk 0 0 0\n10 memread 5 0x12000000 8\n"
                          "11 hostframe bulk 1 0 0\n11 regread 6 0x0\n")

    def test_generated_cases_run_through_the_model(self):
        for text in (host_script.rates_case(40, 1), host_script.trigger_case(3, 1)):
            script, _, _ = self.run_case(text)
            self.assertTrue(script.splitlines()[1:])


if __name__ == "__main__":
    unittest.main()
