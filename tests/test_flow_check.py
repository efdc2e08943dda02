# ============================================================================
# test_flow_check.py : timing checker against clean and broken runs
# ============================================================================

import json
import re
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "scripts"))

import check_timing  # noqa: E402

CLEAN = REPO / "tests" / "cases" / "flow_check" / "clean"
TINY = REPO / "tests" / "cases" / "flow_check" / "tiny"
ETH_PAUSE = REPO / "tests" / "cases" / "flow_check" / "eth_pause"


class BrokenRun:
    """A copy of the clean run that a test edits."""

    def __init__(self, folder):
        self.folder = Path(folder)
        shutil.copytree(CLEAN, self.folder)

    def edit(self, name, old, new):
        path = self.folder / name
        text = path.read_text()
        if old not in text:
            raise AssertionError(f"{old!r} is not in {name}")
        path.write_text(text.replace(old, new, 1))

    def edit_json(self, name, change):
        path = self.folder / name
        data = json.loads(path.read_text())
        change(data)
        path.write_text(json.dumps(data))

    def check(self, mode="full"):
        clocks = check_timing.read_clocks(self.folder / "clocks.txt")
        crossings = check_timing.read_crossings(self.folder / "crossings.txt")
        return check_timing.run_check(self.folder, mode, clocks, crossings, check_timing.default_database())


class TimingCheckTest(unittest.TestCase):
    def setUp(self):
        self.temp = tempfile.TemporaryDirectory()
        self.run_copy = BrokenRun(Path(self.temp.name) / "run")

    def tearDown(self):
        self.temp.cleanup()

    def assert_only(self, kind, mode="full"):
        result = self.run_copy.check(mode)
        self.assertEqual(result.kinds(), [kind], result.failures)
        return result

    # clean case
    def test_clean_run_passes(self):
        result = self.run_copy.check()
        self.assertEqual(result.failures, [])
        self.assertEqual([row[0] for row in result.data["clocks"]], ["core_clk", "gear_clk_b7"])
        self.assertEqual(len(result.data["crossings"]), 2)
        self.assertEqual(result.data["edge_clock_pins"], (4, 4))

    # a missing report section
    def test_missing_histogram(self):
        self.run_copy.edit("nextpnr.log", "Info: Slack histogram:\n", "")
        log = self.run_copy.folder / "nextpnr.log"
        log.write_text("\n".join(line for line in log.read_text().splitlines()
                                 if not re.match(r"^Info: (\[|\s+legend|\s+\+)", line)) + "\n")
        self.assert_only("missing-section")

    def test_missing_hold_data(self):
        self.run_copy.edit_json("report.json", lambda data: data.pop("detailed_net_timings"))
        self.assert_only("missing-section")

    def test_unrouted_log(self):
        log = self.run_copy.folder / "nextpnr.log"
        log.write_text(log.read_text().split("Info: Routing complete.")[0])
        result = self.run_copy.check()
        self.assertIn("missing-section", result.kinds())

    # an unrecognized line in the timing section
    def test_unknown_timing_line(self):
        self.run_copy.edit("nextpnr.log", "Info: Slack histogram:\n",
                           "Info: Slack histogram:\nInfo: a line this checker has never seen\n")
        self.assert_only("unrecognized-line")

    def test_unknown_global_routing_line(self):
        self.run_copy.edit("nextpnr.log", "Info: Routing..\n",
                           "Info:     routing clock net x through a new path\n\nInfo: Routing..\n")
        self.assert_only("unrecognized-line")

    # router2 progress lines, typed in from an nextpnr 0.11.1 router2 run
    ROUTER2 = ("Info: Running router2...\nInfo: Setting up routing resources...\n"
               "Info: Running main router loop...\n"
               "Info:     iter=1 wires=1263851 overused=82256 overuse=97236 archfail=NA\n"
               "Info:     iter=104 wires=1316056 overused=0 overuse=0 archfail=0\n"
               "Info: Router2 time 504.14s\nInfo: Running router1 to check that route is legal...\n\n"
               "Info: Routing..\n")

    def test_router2_lines_pass(self):
        self.run_copy.edit("nextpnr.log", "Info: Routing..\n", self.ROUTER2)
        self.assertEqual(self.run_copy.check().failures, [])

    def test_broken_router2_line(self):
        self.run_copy.edit("nextpnr.log", "Info: Routing..\n",
                           self.ROUTER2.replace("archfail=0", "archfail=0 unexpected"))
        self.assert_only("unrecognized-line")

    # a clock missing from the expected list, or one the list lacks
    def test_listed_clock_missing(self):
        with open(self.run_copy.folder / "clocks.txt", "a") as handle:
            handle.write("eth_rx_clk  (^|[.$])eth_rxc($|\\$TRELLIS)  125  timed\n")
        self.assert_only("missing-clock")

    def test_listed_edge_clock_missing(self):
        with open(self.run_copy.folder / "clocks.txt", "a") as handle:
            handle.write("eclk_b6  (^|[.$])eclk\\[2\\]($|\\$)  240  derived\n")
        self.assert_only("missing-clock")

    def test_clock_not_in_list(self):
        self.run_copy.edit("nextpnr.log", "Info: Max delay posedge $glbnet$core_clk    -> <async>",
                           "Info: Max frequency for clock '$glbnet$spare_clk': 300.00 MHz (PASS at 50.00 MHz)\n\n"
                           "Info: Max delay posedge $glbnet$core_clk    -> <async>")
        self.run_copy.edit("nextpnr.log", "for net clkop\n", "for net clkop\nInfo:     Derived frequency "
                           "constraint of 50.0 MHz for net spare_clk\n")
        self.run_copy.edit_json("report.json", lambda data: data["fmax"].update(
            {"$glbnet$spare_clk": {"achieved": 300.0, "constraint": 50.0}}))
        self.assert_only("unexpected-clock")

    # a failing clock
    def test_failing_clock(self):
        self.run_copy.edit("nextpnr.log",
                           "Info: Max frequency for clock '$glbnet$gear_clk[3]': 195.69 MHz (PASS at 120.02 MHz)\n\n"
                           "Info: Max delay",
                           "ERROR: Max frequency for clock '$glbnet$gear_clk[3]': 110.69 MHz (FAIL at 120.02 MHz)\n\n"
                           "Info: Max delay")
        self.run_copy.edit("nextpnr.log", "Info: Program finished normally.",
                           "0 warnings, 1 error\n\nInfo: Program finished normally.")
        self.run_copy.edit_json("report.json", lambda data: data["fmax"]["$glbnet$gear_clk[3]"].update(
            {"achieved": 110.69}))
        self.assert_only("failing-clock")

    # a hold violation, as nextpnr reports it and as the margin shows it
    def test_hold_violation_reported_by_nextpnr(self):
        self.run_copy.edit("nextpnr.log", "Info: Max frequency for clock     '$glbnet$core_clk': 307.41",
                           "Info: 1 Hold/min time violations (showing 10 worst paths):\n\n"
                           "ERROR: Hold/min time violation for clock 'posedge $glbnet$core_clk':\n"
                           "Info:       type curr  total name\n"
                           "Info:   clk-skew -1.08 -1.08 Net core_clk (5,5) -> (5,5)\n"
                           "Info:                          Sink count_TRELLIS_FF_Q_3.CLK\n"
                           "Info:   clk-to-q  0.38 -0.70 Source count_TRELLIS_FF_Q_2.Q\n"
                           "Info:    routing  0.37 -0.33 Net count[2] (5,5) -> (5,5)\n"
                           "Info:                          Sink count_TRELLIS_FF_Q_3.M\n"
                           "Info:       hold -0.27 -0.60 Source count_TRELLIS_FF_Q_3.M\n"
                           "Info: 0.11 ns logic, -0.71 ns routing\n\n"
                           "Info: Max frequency for clock     '$glbnet$core_clk': 307.41")
        self.assert_only("hold-violation")

    def test_hold_margin_below_zero(self):
        def shorten(data):
            data["detailed_net_timings"][0]["endpoints"][0]["delay"][0] = 0.2
        self.run_copy.edit_json("report.json", shorten)
        self.assert_only("hold-violation")

    # an unconstrained clock
    def test_unconstrained_clock(self):
        self.run_copy.edit("nextpnr.log", "Info:     Derived frequency constraint of 72.0 MHz for net core_clk\n", "")
        for old in ("307.41 MHz (PASS at 72.00 MHz)", "250.00 MHz (PASS at 72.00 MHz)"):
            self.run_copy.edit("nextpnr.log", old, old.replace("72.00", "12.00"))
        self.assert_only("unconstrained-clock")

    def test_constraint_differs_from_list(self):
        self.run_copy.edit("nextpnr.log", "constraint of 72.0 MHz for net core_clk", "constraint of 70.0 MHz for net core_clk")
        self.run_copy.edit("nextpnr.log", "307.41 MHz (PASS at 72.00 MHz)", "307.41 MHz (PASS at 70.00 MHz)")
        self.assert_only("constraint-mismatch")

    # an edge clock through fabric
    def test_edge_clock_fabric_in_log(self):
        self.run_copy.edit("nextpnr.log", "edge clock source clkop\n",
                           "edge clock source clkop\nInfo:         no route found, general routing will be used.\n")
        self.assert_only("eclk-fabric")

    def test_edge_clock_fabric_in_routing(self):
        def detour(data):
            net = data["modules"]["top"]["netnames"]["clkop"]["attributes"]
            net["ROUTING"] = ("X1/Y4/JCLKOP_PLL;;5;X1/Y5/V02S0201;X1/Y4/0_0_JCLKOP_PLL->0_1_V02S0201;1;"
                              "X0/Y0/G_JULQECLKCIB0;X2/Y46/-1_-41_V02S0201->-2_-46_G_JULQECLKCIB0;1;"
                              "X0/Y46/ECLKI0;X2/Y46/-2_-46_G_JULQECLKCIB0->-2_0_ECLKI0;1;"
                              "X0/Y46/ECLKI_ECLKSYNC0;X2/Y46/-2_0_ECLKI0->-2_0_ECLKI_ECLKSYNC0;1;")
        self.run_copy.edit_json("routed.json", detour)
        self.assert_only("eclk-fabric")

    def test_edge_clock_sink_not_traced(self):
        def extra_pin(data):
            data["modules"]["top"]["cells"]["extra$IOL"] = {"type": "IOLOGIC", "connections": {"ECLK": [4]}}
        self.run_copy.edit_json("routed.json", extra_pin)
        self.assert_only("eclk-fabric")

    # options that ease the run, and the device
    def test_allow_fail_option(self):
        self.run_copy.edit("command.txt", "--seed 1", "--seed 1 --timing-allow-fail")
        self.assert_only("forbidden-option")

    def test_allow_fail_setting(self):
        self.run_copy.edit_json("routed.json", lambda data: data["modules"]["top"]["settings"].update(
            {"timing/allowFail": "00000000000000000000000000000001"}))
        self.assert_only("forbidden-option")

    def test_wrong_speed_grade(self):
        self.run_copy.edit("command.txt", "--speed 7", "--speed 6")
        self.run_copy.edit_json("routed.json", lambda data: data["modules"]["top"]["settings"].update(
            {"arch.speed": "6"}))
        result = self.run_copy.check()
        self.assertEqual(result.kinds(), ["device"])
        self.assertEqual(len(result.failures), 2)

    # crossings
    def test_unlisted_crossing(self):
        self.run_copy.edit("crossings.txt", "core_clk        gear_clk_b7     handshake\n", "")
        self.assert_only("crossing-unlisted")

    def test_crossing_over_capture_period(self):
        self.run_copy.edit("nextpnr.log", "-> posedge $glbnet$gear_clk[3]  : 2.99 ns",
                           "-> posedge $glbnet$gear_clk[3]  : 9.10 ns")
        self.assert_only("crossing-bound")

    # report and log disagree, or nextpnr reported an error
    def test_report_disagrees_with_log(self):
        self.run_copy.edit_json("report.json", lambda data: data["fmax"]["$glbnet$core_clk"].update({"achieved": 290.0}))
        self.assert_only("report-mismatch")

    def test_nextpnr_error_count(self):
        self.run_copy.edit("nextpnr.log", "Info: Program finished normally.",
                           "0 warnings, 1 error\n\nInfo: Program finished normally.")
        self.assert_only("nextpnr-error")

    # pack stage
    def test_pack_mode_clean(self):
        self.assertEqual(self.run_copy.check("pack").failures, [])

    def test_pack_mode_wrong_constraint(self):
        self.run_copy.edit("nextpnr.log", "constraint of 120.0 MHz for net gear_clk[3]",
                           "constraint of 132.0 MHz for net gear_clk[3]")
        self.assert_only("constraint-mismatch", mode="pack")

    # command line
    def test_command_line_exit_status(self):
        arguments = [sys.executable, str(REPO / "scripts" / "check_timing.py"), str(self.run_copy.folder),
                     "--clocks", str(self.run_copy.folder / "clocks.txt"),
                     "--crossings", str(self.run_copy.folder / "crossings.txt")]
        self.assertEqual(subprocess.run(arguments, capture_output=True).returncode, 0)
        self.run_copy.edit("crossings.txt", "core_clk        gear_clk_b7     handshake\n", "")
        failed = subprocess.run(arguments, capture_output=True, text=True)
        self.assertEqual(failed.returncode, 1)
        self.assertIn("timing check FAILED", failed.stdout)

    def test_missing_clock_list_fails(self):
        arguments = [sys.executable, str(REPO / "scripts" / "check_timing.py"), str(self.run_copy.folder),
                     "--clocks", str(self.run_copy.folder / "absent.txt"),
                     "--crossings", str(self.run_copy.folder / "crossings.txt")]
        self.assertEqual(subprocess.run(arguments, capture_output=True).returncode, 1)


class CrossingListTest(unittest.TestCase):
    """The project's clock and crossing lists against routed timing lines."""

    def test_mac_pause_crossings_listed(self):
        result = check_timing.Result()
        lines = (ETH_PAUSE / "nextpnr.log").read_text().splitlines()
        timing = check_timing.parse_timing(lines, result)
        self.assertIsNotNone(timing)
        clocks = check_timing.read_clocks(REPO / "flow" / "clocks.txt")
        crossings = check_timing.read_crossings(REPO / "flow" / "crossings.txt")
        rows = check_timing.check_crossings(timing, {}, clocks, crossings, result, require_listed=True)
        self.assertEqual(result.failures, [])
        self.assertEqual(sorted((row[0], row[1], row[4]) for row in rows),
                         [("eth_rx_clk", "eth_tx_clk", 8.0), ("eth_tx_clk", "eth_rx_clk", 8.0)])


class ToolRunTest(unittest.TestCase):
    """The installed yosys and nextpnr-ecp5 on a small design, so the grammar meets the real log."""

    @classmethod
    def setUpClass(cls):
        cls.temp = tempfile.TemporaryDirectory()
        cls.folder = Path(cls.temp.name)
        data = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
        script = (f"read_slang -v {data}/ecp5/cells_bb.v {TINY / 'tiny_top.sv'} --top tiny_top; "
                  f"synth_ecp5 -top tiny_top -json {cls.folder / 'tiny.json'}")
        subprocess.run(["yosys", "-q", "-p", script], check=True, capture_output=True,
                       env={"PATH": "/usr/local/bin:/usr/bin:/bin", "TMPDIR": "/tmp"})

    @classmethod
    def tearDownClass(cls):
        cls.temp.cleanup()

    def place_and_route(self, name, extra=()):
        run = self.folder / name
        run.mkdir()
        command = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--placer", "heap",
                   "--lpf", str(TINY / "tiny.lpf"), "--json", str(self.folder / "tiny.json"),
                   "--write", str(run / "routed.json"), "--report", str(run / "report.json"),
                   "--detailed-timing-report", "--seed", "1", "-q", "-l", str(run / "nextpnr.log"), *extra]
        (run / "command.txt").write_text(" ".join(command) + "\n")
        status = subprocess.run(command, capture_output=True).returncode
        clocks = check_timing.read_clocks(TINY / "clocks.txt")
        crossings = check_timing.read_crossings(TINY / "crossings.txt")
        return status, check_timing.run_check(run, "full", clocks, crossings, check_timing.default_database())

    def test_clean_design(self):
        status, result = self.place_and_route("clean")
        self.assertEqual(status, 0)
        self.assertEqual(result.failures, [])
        self.assertEqual({row[0] for row in result.data["clocks"]}, {"core_clk", "gear_clk_b7", "eth_rx_clk"})
        self.assertEqual(result.data["edge_clock_pins"][0], result.data["edge_clock_pins"][1])

    def test_fabric_clock_hold(self):
        status, result = self.place_and_route("fabric", ["--no-promote-globals"])
        self.assertIn("hold-violation", result.kinds())
        self.assertNotIn("unrecognized-line", result.kinds())


if __name__ == "__main__":
    unittest.main()
