# ============================================================================
# test_path_report.py : register-group timing against small written runs
# ============================================================================

import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
SCRIPT = REPO / "scripts" / "path_report.py"

CLOCKS = """\
core_clk   (^|[.$])core_clk$   72   timed
"""

SOURCE = """\
module loop;
  always_ff @(posedge core_clk) begin
    grant <= next_grant;
  end

  always_ff @(posedge core_clk) begin
    crc <= crc_next;
    other <= 1'b0;
  end
endmodule
"""


def endpoint(cell, port, arrival):
    return {"cell": cell, "port": port, "delay": [arrival / 2, arrival], "event": "posedge $glbnet$core_clk"}


def write_run(folder, critical=15.0, grant=12.0, crc=14.5):
    """Two registers of an arbiter and a CRC process, one failing 72 MHz."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    cells = {
        "u_arbiter.grant_FF": {"type": "TRELLIS_FF", "attributes": {"src": "unit.sv:2.3"}, "connections": {}},
        "u_engine.crc_FF": {"type": "TRELLIS_FF", "attributes": {"src": "unit.sv:6.3"}, "connections": {}},
        "u_engine.slow_FF": {"type": "TRELLIS_FF", "attributes": {"src": "unit.sv:9.3"}, "connections": {}},
    }
    routed = {"modules": {"top": {"cells": cells, "netnames": {}}}}
    report = {
        "critical_paths": [{
            "from": "posedge $glbnet$core_clk", "to": "posedge $glbnet$core_clk",
            "path": [{"delay": critical - 1.0, "type": "clk-to-q", "to": {"cell": "u_engine.slow_FF", "port": "Q"}},
                     {"delay": 1.0, "type": "setup", "to": {"cell": "u_engine.slow_FF", "port": "DI"}}]}],
        "detailed_net_timings": [
            {"driver": "a", "port": "F", "net": "n1", "event": "posedge $glbnet$core_clk",
             "endpoints": [endpoint("u_arbiter.grant_FF", "DI", grant)]},
            {"driver": "b", "port": "F", "net": "n2", "event": "posedge $glbnet$core_clk",
             "endpoints": [endpoint("u_engine.crc_FF", "DI", crc), endpoint("u_engine.slow_FF", "DI", 15.0)]},
        ],
    }
    (folder / "routed.json").write_text(json.dumps(routed))
    (folder / "report.json").write_text(json.dumps(report))
    (folder / "clocks.txt").write_text(CLOCKS)
    (folder / "unit.sv").write_text(SOURCE)
    (folder / "groups.txt").write_text(
        "credit_loop  u_arbiter\\.\n"
        "ecrc         u_engine\\.  unit.sv crc\n")
    return folder


def run(folder):
    folder = Path(folder)
    return subprocess.run([sys.executable, str(SCRIPT), str(folder), "--clocks", str(folder / "clocks.txt"),
                           "--groups", "groups.txt"], cwd=folder, capture_output=True, text=True)


class PathReportTest(unittest.TestCase):
    def test_groups_and_slack(self):
        with tempfile.TemporaryDirectory() as work:
            result = run(write_run(work))
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            lines = result.stdout.splitlines()
            credit = next(line for line in lines if line.startswith("credit_loop"))
            ecrc = next(line for line in lines if line.startswith("ecrc"))
            self.assertIn("12.00", credit)
            self.assertIn("1.89", credit)
            self.assertIn("14.50", ecrc)
            self.assertIn("-0.61", ecrc)

    def test_process_narrows_the_group(self):
        with tempfile.TemporaryDirectory() as work:
            result = run(write_run(work))
            ecrc = next(line for line in result.stdout.splitlines() if line.startswith("ecrc"))
            self.assertNotIn("slow_FF", ecrc)
            self.assertIn(" 1 ", ecrc)

    def test_critical_path_not_listed_fails(self):
        with tempfile.TemporaryDirectory() as work:
            folder = write_run(work, critical=16.0)
            result = run(folder)
            self.assertEqual(result.returncode, 1)
            self.assertIn("MISMATCH", result.stdout)

    def test_empty_group_fails(self):
        with tempfile.TemporaryDirectory() as work:
            folder = write_run(work)
            (folder / "groups.txt").write_text("credit_loop  u_nothing\\.\n")
            result = run(folder)
            self.assertEqual(result.returncode, 1)
            self.assertIn("no register input matches", result.stdout)

    def test_register_in_two_processes_fails(self):
        with tempfile.TemporaryDirectory() as work:
            folder = write_run(work)
            (folder / "unit.sv").write_text(SOURCE.replace("other <= 1'b0;", "other <= 1'b0;\n  end\n"
                                                           "  always_ff @(posedge core_clk) begin\n"
                                                           "    crc <= 0;"))
            result = run(folder)
            self.assertNotEqual(result.returncode, 0)
            self.assertIn("always_ff processes", result.stderr)

    def test_missing_report_fails(self):
        with tempfile.TemporaryDirectory() as work:
            folder = write_run(work)
            (folder / "report.json").unlink()
            result = run(folder)
            self.assertNotEqual(result.returncode, 0)
            self.assertIn("missing", result.stderr)


if __name__ == "__main__":
    unittest.main()
