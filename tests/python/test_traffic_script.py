# ============================================================================
# test_traffic_script.py : top-level testbench script generator
# ============================================================================

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import support
from rootcard_model.recording import ScriptError

sys.path.insert(0, str(support.ROOT / "tb" / "top"))
import traffic_script  # noqa: E402

GENERATOR = support.ROOT / "tb" / "top" / "traffic_script.py"
TOP_CASES = sorted(support.CASES.glob("top_*.stim"))

# Command, decimal fields, hex fields of eight digits
COMMANDS = {"mps": (2, 0), "initfc": (5, 0), "weights": (3, 0), "step": (1, 0),
            "push": (1, 6), "credit": (5, 0), "nak": (3, 0), "release": (0, 0),
            "await_replay": (1, 0), "trigger": (2, 0), "quiet": (0, 0), "linkdown": (1, 0),
            "linkup": (1, 0), "upset": (3, 0), "store_failure": (1, 0)}

SETUP = """\
0 window 1 0x20000000 0x01000000
0 window 2 0x12000000 0x01000000
0 window 4 0x100000000 0x01000000
0 linkup 1 256
0 linkup 2 256
0 linkup 4 128
0 initfc 1 0 P 4 64
0 initfc 1 0 NP inf inf
0 initfc 1 0 CPL inf inf
0 initfc 1 1 P 1 1
0 initfc 2 0 P inf inf
0 initfc 4 0 P inf inf
0 initfc 4 0 NP inf inf
"""


def build(text):
    return traffic_script.Builder(text).build()


def steps(script):
    """Command lines of every step, keyed by its cycle."""
    result = {}
    current = None
    for line in script.splitlines():
        if line.startswith("step "):
            current = int(line.split()[1])
            result[current] = []
        elif current is not None:
            result[current].append(line)
    return result


def run_generator(stimulus, outdir):
    return subprocess.run([sys.executable, str(GENERATOR), str(stimulus), "--out", str(outdir)],
                          capture_output=True, text=True, check=False)


class DescriptorTest(unittest.TestCase):

    def test_words_of_known_transfers(self):
        # Write of the worked example (requester 0100h, tag 12h, 2000_0040h,
        # one DW 0403_0201h) and a 64-bit read of 256 bytes from the host,
        # with every field placed by hand from the descriptor table.
        script = build(SETUP + "10 write 0 0 0x20000040 4 0x12 0x04030201\n"
                               "10 read 5 0 0x100000F00 256 3\n")
        pushes = [line for line in steps(script)[10] if line.startswith("push")]
        self.assertEqual(pushes, [
            "push 1 00002007 c0040048 00000000 80000100 00000000 04030201",
            "push 4 00008103 fc00000c 00000004 00003c00 00000005 00000000",
        ])


class StepOrderTest(unittest.TestCase):

    def test_setup_and_commands_of_a_step(self):
        script = build(SETUP + "0 weights 1 2 4\n"
                               "# tb: 10 nak 1 0 0\n"
                               "10 credit 1 0 P 1 16\n"
                               "10 linkdown 2\n"
                               "10 write 5 0 0x20000000 256 1 0x100\n"
                               "10 write 5 0 0x20000100 256 2 0x200\n"
                               "# tb: 10 await_replay 1\n"
                               "# tb: 10 trigger 1 3000\n"
                               "10 message 0 1 9 3 0x300\n"
                               "10 write 5 0 0x100000000 8 4 0x400\n")
        lines = [line for line in script.splitlines() if not line.startswith("#")]
        first_step = lines.index("step 0")
        self.assertEqual(lines[:3], ["mps 1 256", "mps 2 256", "mps 4 128"])
        self.assertIn("initfc 1 1 0 1 1", lines[:first_step])
        self.assertIn("initfc 2 0 0 0 0", lines[:first_step])
        self.assertEqual(lines[first_step - 1], "weights 1 2 4")
        self.assertEqual(steps(script)[0], ["release", "quiet"])

        step = steps(script)[10]
        self.assertEqual([line.split()[0] for line in step],
                         ["nak", "credit", "linkdown", "push", "push", "release",
                          "await_replay", "trigger", "push", "push", "quiet"])
        self.assertEqual(step[:3], ["nak 1 0 0", "credit 1 0 0 1 16", "linkdown 2"])
        self.assertEqual([line.split()[1] for line in step if line.startswith("push")],
                         ["1", "1", "1", "4"])
        self.assertEqual(step[7], "trigger 1 3000")
        self.assertEqual(step[8].split()[-1], "00000300")


class DirectiveTest(unittest.TestCase):

    def assert_rejected(self, text, message):
        with self.assertRaises(ScriptError) as caught:
            build(SETUP + text)
        self.assertIn(message, str(caught.exception))

    def test_misplaced_directives(self):
        write = "10 write 5 0 0x20000000 256 1 0x100\n"
        message = "10 message 0 1 9 3 0x300\n"
        cases = {
            "outside its step": ("# tb: 20 nak 1 0 0\n" + write, "outside that step"),
            "await without nak": (write + "# tb: 10 await_replay 1\n", "without a nak"),
            "nak after release": (write + "# tb: 10 trigger 1 3000\n" + message
                                  + "# tb: 10 nak 1 0 0\n", "must come before"),
            "trigger on VC0": ("# tb: 10 trigger 1 3000\n" + write, "not a VC1 transfer"),
            "trigger at step end": (message + "# tb: 10 trigger 1 3000\n", "right before"),
            "trigger on a credit": ("# tb: 10 trigger 1 3000\n10 credit 1 0 P 1 0\n" + message,
                                    "right before"),
            "trigger on another link": ("# tb: 10 trigger 4 3000\n" + message,
                                        "commits no VC1 transfer"),
            "on an event line": ("10 write 5 0 0x20000000 4 1 0x1  # tb: 10 nak 1 0 0\n",
                                 "own line"),
            "unknown": ("# tb: 10 nack 1 0 0\n" + write, "expected"),
            "nak never met": ("# tb: 10 nak 1 0 2\n" + write, "never comes"),
            "link without setup": ("# tb: 10 nak 3 0 0\n" + write, "no setup"),
        }
        for name, (text, expected) in cases.items():
            with self.subTest(case=name):
                self.assert_rejected(text, expected)

    def test_unplaceable_events(self):
        cases = {
            "transfer to an untrained link": ("0 window 3 0x13000000 0x1000000\n"
                                              "10 write 5 0 0x13000000 4 1 0x1\n",
                                              "up in the testbench"),
            "weights after setup": ("10 write 5 0 0x20000000 4 1 0x1\n20 weights 1 1 1\n",
                                    "after the first transfer"),
            "other maximum payload": ("10 write 5 0 0x20000000 4 1 0x1\n20 linkdown 2\n"
                                      "30 linkup 2 128\n30 initfc 2 0 P inf inf\n",
                                      "maximum payload"),
            "other InitFC": ("10 write 5 0 0x20000000 4 1 0x1\n20 linkdown 2\n"
                             "30 linkup 2 256\n30 initfc 2 0 P 8 8\n", "InitFC of its setup"),
            "credit of a down link": ("10 write 5 0 0x20000000 4 1 0x1\n20 linkdown 2\n"
                                      "30 credit 2 0 P 1 1\n", "while it is down"),
            "pool without InitFC": ("10 read 5 0 0x12000000 4 1\n", "no InitFC"),
            "source queue overflow": "".join(f"10 write 5 0 {0x100000000 + 64 * n:#x} 4 {n} 1\n"
                                             for n in range(17)),
        }
        cases["source queue overflow"] = (cases["source queue overflow"], "more than 16")
        for name, (text, expected) in cases.items():
            with self.subTest(case=name):
                self.assert_rejected(text, expected)


class UpsetTest(unittest.TestCase):

    WAITING = "10 write 5 0 0x20000000 256 1 0x100\n10 write 5 0 0x20000100 256 2 0x200\n"

    def test_single_and_double_bit_upsets(self):
        script = build(SETUP + self.WAITING
                       + "# tb: 20 upset 1 0 27\n"
                         "20 credit 1 0 P 0 16\n"
                         "20 write 5 0 0x20000200 256 3 0x300\n"
                         "# tb: 30 upset 1 0 27\n"
                         "# tb: 30 upset 1 0 40\n"
                         "30 credit 1 0 P 0 16\n"
                         "30 linkdown 1\n"
                         "30 write 5 0 0x100000000 8 4 0x400\n")
        self.assertEqual(steps(script)[20][:2], ["upset 1 0 27", "credit 1 0 0 0 16"])
        self.assertEqual(steps(script)[30][:4], ["upset 1 0 27", "upset 1 0 40",
                                                 "credit 1 0 0 0 16", "store_failure 1"])
        self.assertNotIn("linkdown 1", steps(script)[30])

    def test_rejected_upsets(self):
        cases = {
            "no credit": ("# tb: 20 upset 1 0 27\n20 credit 1 0 NP 1 0\n", "credit"),
            "double without linkdown": ("# tb: 20 upset 1 0 27\n# tb: 20 upset 1 0 40\n"
                                        "20 credit 1 0 P 0 16\n", "linkdown"),
            "single with linkdown": ("# tb: 20 upset 1 0 27\n20 credit 1 0 P 0 16\n"
                                     "20 linkdown 1\n", "must not go down"),
            "two code words": ("# tb: 20 upset 1 0 27\n# tb: 20 upset 1 0 64\n"
                               "20 credit 1 0 P 0 16\n20 linkdown 1\n", "one code word"),
            "same bit twice": ("# tb: 20 upset 1 0 27\n# tb: 20 upset 1 0 27\n"
                               "20 credit 1 0 P 0 16\n20 linkdown 1\n", "distinct"),
            "bit out of range": ("# tb: 20 upset 1 0 128\n20 credit 1 0 P 0 16\n",
                                 "out of range"),
            "kind out of range": ("# tb: 20 upset 1 3 5\n20 credit 1 0 P 0 16\n",
                                  "out of range"),
        }
        for name, (text, expected) in cases.items():
            with self.subTest(case=name):
                with self.assertRaises(ScriptError) as caught:
                    build(SETUP + self.WAITING + text)
                self.assertIn(expected, str(caught.exception))


class HostTest(unittest.TestCase):

    def test_host_transfers_are_counted_not_pushed(self):
        builder = traffic_script.Builder(SETUP + "10 read 5 0 0x20000000 64 1\n"
                                                 "10 message 1 5 7 2 0x700\n"
                                                 "20 completion 1 0 0x0000 1 64 0x800\n"
                                                 "20 write 5 0 0x20000100 4 3 0x900\n")
        script = builder.build()
        self.assertEqual(builder.host, 2)
        for cycle, seed in ((10, "00000000"), (20, "00000900")):
            step = steps(script)[cycle]
            pushes = [line for line in step if line.startswith("push")]
            self.assertEqual(len(pushes), 1)
            self.assertEqual(pushes[0].split()[1], "1")
            self.assertEqual(pushes[0].split()[-1], seed)
            self.assertIn("# 1 transfer to the host bridge not played", step)


class CommandLineTest(unittest.TestCase):

    def test_files_of_a_good_and_a_rejected_stimulus(self):
        case = support.CASES / "top_mixed.stim"
        with tempfile.TemporaryDirectory() as directory:
            outdir = Path(directory)
            result = run_generator(case, outdir / "script")
            self.assertEqual(result.returncode, 0, result.stderr)
            model = subprocess.run([sys.executable, "-m", "rootcard_model", "expect", str(case),
                                    "-o", str(outdir / "model")],
                                   cwd=support.MODEL_PATH, capture_output=True, text=True,
                                   check=False)
            self.assertEqual(model.returncode, 0, model.stderr)
            names = [f"link{port}.tlp" for port in range(5)] + ["host.tlp", "counters.txt"]
            for name in names:
                with self.subTest(file=name):
                    self.assertEqual((outdir / "script" / name).read_bytes(),
                                     (outdir / "model" / name).read_bytes())
            self.assertTrue((outdir / "script" / "script.txt").is_file())

            bad = outdir / "bad.stim"
            bad.write_text(SETUP + "10 write 5 0 0x20000000 4 1 0x1\n# tb: 10 await_replay 1\n")
            result = run_generator(bad, outdir / "bad")
            self.assertEqual(result.returncode, 1)
            self.assertIn("line 15", result.stderr)
            self.assertNotIn("Traceback", result.stderr)
            self.assertFalse((outdir / "bad").exists())


class CaseTest(unittest.TestCase):

    def assert_script_format(self, script):
        for line in script.splitlines():
            if line.startswith("#"):
                continue
            name, *fields = line.split()
            self.assertIn(name, COMMANDS, line)
            decimal, hexadecimal = COMMANDS[name]
            self.assertEqual(len(fields), decimal + hexadecimal, line)
            self.assertTrue(all(field.isdigit() for field in fields[:decimal]), line)
            self.assertTrue(all(len(field) == 8 and int(field, 16) >= 0
                                for field in fields[decimal:]), line)

    def test_top_cases(self):
        self.assertGreaterEqual(len(TOP_CASES), 5)
        for case in TOP_CASES:
            with self.subTest(case=case.name):
                text = case.read_text()
                lines = text.splitlines()
                self.assertTrue(lines[1].startswith(f"# {case.name} : "))
                self.assertTrue(lines[3].startswith("# "), "a comment says what it checks")
                builder = traffic_script.Builder(text)
                self.assert_script_format(builder.build())
                self.assertLessEqual(sum(len(link.stream) for link in builder.links), 60)
                self.assertLessEqual(max(traffic_script.link_time_us(link)
                                         for link in builder.links), 400)


if __name__ == "__main__":
    unittest.main()
