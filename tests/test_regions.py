# ============================================================================
# test_regions.py : region table, its generator and the placement check
# ============================================================================

import contextlib
import io
import re
import sys
import tempfile
import unittest
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
CASES = REPO / "tests" / "cases" / "placement"
sys.path.insert(0, str(REPO / "scripts"))

import check_placement  # noqa: E402
import gen_regions  # noqa: E402
import plant_faults  # noqa: E402


def run(main, argv):
    output = io.StringIO()
    with contextlib.redirect_stdout(output), contextlib.redirect_stderr(output):
        status = main(argv)
    return status, output.getvalue()


class RegionTable(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.work = tempfile.TemporaryDirectory()
        cls.cache = str(Path(cls.work.name) / "device.json")
        gen_regions.read_device(cls.cache)

    @classmethod
    def tearDownClass(cls):
        cls.work.cleanup()

    def generate(self, table_text):
        table = Path(self.work.name) / "regions.txt"
        table.write_text(table_text)
        script = Path(self.work.name) / "pre_place.py"
        script.unlink(missing_ok=True)
        status, output = run(gen_regions.main, ["--table", str(table), "--device-cache", self.cache,
                                                "--out", str(script)])
        return status, output, script

    def committed(self):
        return gen_regions.TABLE.read_text()

    # ------------------------------------------------------------------------
    # Committed table
    # ------------------------------------------------------------------------
    def test_committed_table_passes(self):
        status, output, script = self.generate(self.committed())
        self.assertEqual(status, 0, output)
        text = script.read_text()
        self.assertIn("ctx.constrainCellToRegion", text)
        self.assertIn("ctx.addBelToRegion(FREE, bel)", text)
        self.assertNotIn("FAIL", output)

    def test_device_figures(self):
        tiles = gen_regions.read_device(self.cache)
        self.assertEqual(sum(logic for logic, _ in tiles.values()), 83640)
        self.assertEqual(sum(ebr for _, ebr in tiles.values()), 208)
        rows = sorted({y for (x, y), (_, ebr) in tiles.items() if ebr})
        self.assertEqual(rows, [22, 46, 70, 82])
        left = [x for (x, y), (_, ebr) in tiles.items() if ebr and y == 22 and x <= gen_regions.EBR_CENTRE]
        self.assertEqual(len(left), 28)

    def test_every_link_has_its_units(self):
        regions = gen_regions.read_table(gen_regions.TABLE, gen_regions.read_units(gen_regions.UNITS))
        for link in range(5):
            scope = f"g_link[{link}].g_tl.u_tl_link."
            self.assertEqual(regions[f"link{link}"]["prefixes"],
                             [scope + "u_assembler.", scope + "u_link_layer.", f"g_link[{link}].u_link_core.",
                              f"g_shared.g_link_side[{link}]."])
            self.assertEqual(regions[f"link{link}-gear"]["prefixes"], [f"g_link[{link}].u_lane_gear."])
            self.assertEqual(regions[f"link{link}"]["budget"], 9600)
            self.assertEqual(regions[f"link{link}-gear"]["budget"], 900)
            self.assertIsNone(regions[f"link{link}-gear"]["within"])
        shared = sum(r["budget"] for name, r in regions.items() if r["within"] is None and not name.startswith("link"))
        self.assertEqual(shared, 8700)

    # ------------------------------------------------------------------------
    # Bad tables
    # ------------------------------------------------------------------------
    def test_overfilled_region_fails(self):
        text = re.sub(r"^link2 +2 +82 +65 +93$", "link2          2     82    65    84", self.committed(),
                      flags=re.M)
        status, output, script = self.generate(text)
        self.assertEqual(status, 1)
        self.assertRegex(output, r"FAIL link2: budget 9600 fills \d+% of \d+ logic cells")
        self.assertFalse(script.exists())

    def test_tile_in_no_region_fails(self):
        text = re.sub(r"^link2 +16 +62 +17 +65\n", "", self.committed(), flags=re.M)
        status, output, _ = self.generate(text)
        self.assertEqual(status, 1)
        self.assertIn("FAIL tile X16/Y62 and 7 more lie in no region", output)

    def test_short_of_ebr_fails(self):
        text = re.sub(r"^link0 +66 +22 +75 +22\n", "", self.committed(), flags=re.M)
        status, output, _ = self.generate(text)
        self.assertEqual(status, 1)
        self.assertIn("FAIL link0: 28 EBR for the 32 that its units use", output)

    def test_too_many_flip_flops_fails(self):
        text = re.sub(r"^link3-gear +111 +26 +124 +45$", "link3-gear     117   26    124   45", self.committed(),
                      flags=re.M)
        status, output, _ = self.generate(text)
        self.assertEqual(status, 1)
        self.assertRegex(output, r"FAIL link3-gear: 1140 flip-flops fill \d+% of \d+ \(limit 80%\)")

    def test_strip_outside_its_link_fails(self):
        # A region nested in another must lie inside it
        text = re.sub(r"^(link4-gear +)- ", r"\1link4 ", self.committed(), flags=re.M)
        status, output, _ = self.generate(text)
        self.assertEqual(status, 1)
        self.assertRegex(output, r"FAIL link4-gear: tile X\d+/Y\d+ lies outside link4")

    def test_strip_overlapping_its_link_fails(self):
        text = re.sub(r"^link4-gear +103 +71 +124 +81$", "link4-gear     98    71    124   81", self.committed(),
                      flags=re.M)
        status, output, _ = self.generate(text)
        self.assertEqual(status, 1)
        self.assertRegex(output, r"FAIL link4-gear: tile X10\d/Y\d+ is also in link4")

    def test_gear_strip_away_from_its_pins_fails(self):
        text = re.sub(r"^link3-gear +111 +26 +124 +45$", "link3-gear     84    20    100   45", self.committed(),
                      flags=re.M)
        status, output, _ = self.generate(text)
        self.assertEqual(status, 1)
        self.assertIn("FAIL link3-gear: no rectangle lies along the edge beside the pins of link 3", output)

    def test_overlap_fails(self):
        text = self.committed() + "middle         60    30    70    40\n"
        status, output, _ = self.generate(text)
        self.assertEqual(status, 1)
        self.assertRegex(output, r"FAIL middle: tile X6\d/Y3\d is also in link[13]")

    def test_shared_ebr_on_the_left_fails(self):
        text = re.sub(r"^mac +83 +22 +97 +22$", "mac            83    23    97    23", self.committed(), flags=re.M)
        text = re.sub(r"^link0 +2 +2 +65 +27$", "link0          2     2     65    21\nlink0          2     22    49    22\n"
                      "link0          2     23    65    27\nmac            50    22    65    22", text, flags=re.M)
        status, output, _ = self.generate(text)
        self.assertEqual(status, 1)
        self.assertIn("FAIL mac: EBR left of the centre", output)

    def test_unknown_unit_fails(self):
        text = self.committed().replace("tx+ll-tx+rx+core", "tx+ll-tx+rx+cores", 1)
        status, output, _ = self.generate(text)
        self.assertEqual(status, 1)
        self.assertIn("unit 'cores' is not in", output)


class Placement(unittest.TestCase):
    def test_good_placement_passes(self):
        status, output = run(check_placement.main, [str(CASES / "routed_good.json")])
        self.assertEqual(status, 0, output)
        self.assertIn("placement: passed, 6 cells in 12 regions, 0 misplaced", output)

    def test_bad_placement_fails(self):
        status, output = run(check_placement.main, [str(CASES / "routed_bad.json")])
        self.assertEqual(status, 1)
        self.assertIn("FAIL link0: g_link[0].g_tl.u_tl_link.u_assembler.u_arbiter.grant_TRELLIS_FF_Q at X100/Y80 "
                      "lies outside its region",
                      output)
        self.assertIn("lies outside the band of its region", output)
        self.assertIn("FAIL link0: u_jtag_bridge.shift_TRELLIS_FF_Q of no region lies inside it at X30/Y10", output)

    def test_missing_netlist_fails(self):
        status, output = run(check_placement.main, [str(CASES / "no_such_folder")])
        self.assertEqual(status, 1)
        self.assertIn("check_placement:", output)


class Crossings(unittest.TestCase):
    def netlist(self):
        def cell(kind, ports):
            return {"type": kind, "attributes": {"NEXTPNR_BEL": "X10/Y10/SLICEA.FF0"},
                    "port_directions": {port: direction for port, (direction, _) in ports.items()},
                    "connections": {port: [bit] for port, (_, bit) in ports.items()}}
        cells = {
            "g_link[0].g_tl.u_tl_link.u_link_layer.state_TRELLIS_FF_Q": cell("TRELLIS_FF", {"Q": ("output", 10)}),
            "g_link[1].g_tl.u_tl_link.u_link_layer.copy_TRELLIS_FF_Q": cell("TRELLIS_FF", {"DI": ("input", 10)}),
            "g_link[0].g_tl.u_tl_link.u_link_layer.sum_LUT4_Z": cell("TRELLIS_COMB", {"F": ("output", 11)}),
            "g_link[0].u_lane_gear.held_TRELLIS_FF_Q": cell("TRELLIS_FF", {"M": ("input", 11)}),
        }
        nets = {"g_link[0].g_tl.u_tl_link.u_link_layer.state": {"bits": [10]},
                "g_link[0].g_tl.u_tl_link.u_link_layer.sum": {"bits": [11]}}
        return {"modules": {"rootcard_top": {"cells": cells, "netnames": nets}}}

    def test_registered_and_unregistered_crossings(self):
        regions = gen_regions.read_table(gen_regions.TABLE, gen_regions.read_units(gen_regions.UNITS))
        found = check_placement.crossings(self.netlist(), regions)
        self.assertEqual(set(found), {("link0", "link1", "registered"), ("link0", "link0-gear", "logic at source")})
        report = check_placement.crossing_report(found)
        self.assertIn("g_link[0].g_tl.u_tl_link.u_link_layer.sum (1)", report)


class BridgeModeStep(unittest.TestCase):
    def makefile_line(self):
        lines = [line.strip() for line in (REPO / "Makefile").read_text().splitlines()]
        steps = [line for line in lines if line.startswith("@sed") and "ECLKBRIDGECS1.MODE" in line]
        self.assertEqual(len(steps), 1)
        return steps[0]

    def test_fault_operator_turns_the_step_into_a_copy(self):
        faulted = plant_faults.apply_operator("skip-config-edit", self.makefile_line())
        self.assertEqual(faulted, "@cat $(ROUTED_CONFIG) > $(PACK_CONFIG)")

    def test_fault_row_is_listed(self):
        rows = plant_faults.read_table(REPO)
        self.assertTrue(any(row.operator == "skip-config-edit" and row.check == "pack" for row in rows))


if __name__ == "__main__":
    unittest.main()
