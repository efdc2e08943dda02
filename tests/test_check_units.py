# ============================================================================
# test_check_units.py : netlist unit check on small netlists
# ============================================================================

import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
SCRIPT = REPO / "scripts" / "check_units.py"
sys.path.insert(0, str(REPO / "scripts"))

import check_units  # noqa: E402


def cell(path, kind="TRELLIS_FF", source="rtl/top/rootcard_top.sv:1.1-1.2"):
    return {"type": kind, "attributes": {"hdlname": path.replace(".", " "), "src": source}}


def product_cells():
    cells = {}
    for index, path in enumerate(check_units.PRESENT.values()):
        cells[f"$abc${index}"] = cell(path + ".state")
    cells["g_link[0].g_tl.u_tl_link.u_counters.turn"] = cell("g_link[0].g_tl.u_tl_link.u_counters.turn")
    return cells


def netlist(cells):
    return {"modules": {"rootcard_top": {"cells": cells}}}


class CheckUnitsTest(unittest.TestCase):
    def test_product_passes(self):
        _, _, faults = check_units.check(netlist(product_cells()), "rootcard_top")
        self.assertEqual(faults, [])

    def test_traffic_port_by_path_fails(self):
        cells = product_cells()
        cells["x"] = cell("g_link[3].g_tl.u_tl_link.g_traffic.u_traffic.job")
        _, stray, faults = check_units.check(netlist(cells), "rootcard_top")
        self.assertEqual(len(stray["traffic port"]), 1)
        self.assertEqual(len(faults), 1)

    def test_traffic_port_by_source_fails(self):
        cells = product_cells()
        cells["$abc$99"] = {"type": "LUT4", "attributes": {"src": "rtl/tl/top/traffic_port.sv:310.5-312.9"}}
        _, _, faults = check_units.check(netlist(cells), "rootcard_top")
        self.assertEqual(len(faults), 1)

    def test_missing_unit_fails(self):
        cells = {name: value for name, value in product_cells().items()
                 if "u_mac" not in value["attributes"]["hdlname"]}
        _, _, faults = check_units.check(netlist(cells), "rootcard_top")
        self.assertEqual(faults, ["no cell of the mac (g_shared.u_mac)"])

    def test_scope_record_alone_is_no_unit(self):
        cells = {name: value for name, value in product_cells().items()
                 if "u_stats" not in value["attributes"]["hdlname"]}
        cells["g_shared.u_stats"] = {"type": "$scopeinfo", "attributes": {"hdlname": "g_shared u_stats"}}
        _, _, faults = check_units.check(netlist(cells), "rootcard_top")
        self.assertEqual(faults, ["no cell of the statistics (g_shared.u_stats)"])

    def test_name_part_is_not_an_instance(self):
        self.assertFalse(check_units.under("g_shared.u_mac_extra.x", "g_shared.u_mac"))
        self.assertTrue(check_units.under("a.g_traffic.u_traffic.b", "u_traffic"))

    def test_command_line(self):
        with tempfile.TemporaryDirectory() as folder:
            good = Path(folder) / "good.json"
            good.write_text(json.dumps(netlist(product_cells())))
            bad = Path(folder) / "bad.json"
            bad.write_text(json.dumps(netlist({})))
            broken = Path(folder) / "broken.json"
            broken.write_text("{")
            run = lambda path: subprocess.run([sys.executable, str(SCRIPT), str(path)],  # noqa: E731
                                              capture_output=True, text=True)
            self.assertEqual(run(good).returncode, 0)
            self.assertNotEqual(run(bad).returncode, 0)
            self.assertNotEqual(run(broken).returncode, 0)
            self.assertNotEqual(run(Path(folder) / "missing.json").returncode, 0)


if __name__ == "__main__":
    unittest.main()
