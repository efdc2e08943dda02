# ============================================================================
# test_budget.py : key budget figures and their quotes in the documents
# ============================================================================

import dataclasses
import importlib.util
import io
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
SCRIPT = REPO / "scripts" / "budget.py"

spec = importlib.util.spec_from_file_location("budget", SCRIPT)
budget = importlib.util.module_from_spec(spec)
sys.modules["budget"] = budget
spec.loader.exec_module(budget)

DOCUMENTS = {
    "doc/specification.rst": {"link", "share", "trigger", "round", "buffers", "window", "range",
                              "rgmii", "flashin", "flash", "rtl"},
    "doc/clock_reset_plan.rst": {"pll"},
}


def tables(inputs=None, root=REPO):
    return {table.key: table for table in budget.evaluate(inputs or budget.Inputs(), root)}


def failed_names(inputs, root=REPO):
    return {check.name for _, check in budget.failures(budget.evaluate(inputs, root))}


# ============================================================================
# Figures
# ============================================================================

class KeyFigures(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.inputs = budget.Inputs()
        cls.tables = tables(cls.inputs)

    def test_every_check_passes(self):
        failed = budget.failures(list(self.tables.values()))
        self.assertEqual([], [f"{key}: {check.name}" for key, check in failed])

    def test_packet_sizes(self):
        self.assertEqual(285, budget.bulk_tlp(self.inputs))
        self.assertEqual(33, budget.trigger_tlp(self.inputs))
        self.assertAlmostEqual(1.979, budget.wire_us(self.inputs, 285), places=3)
        self.assertAlmostEqual(0.5, self.inputs.aos_columns * budget.column_us(self.inputs))

    def test_payload_share(self):
        share = self.tables["share"]
        self.assertAlmostEqual(0.8601, share.share, places=4)
        self.assertGreaterEqual(share.rate, 122.4)
        self.assertAlmostEqual(76.2, share.shortest_interval, places=1)
        self.assertEqual(77.0, self.inputs.aos_interval_floor_us)
        self.assertAlmostEqual(0.8501, share.floor_share, places=4)

    def test_three_types_active_under_the_required_load(self):
        # Writes, reads and completions toward a card: the posted,
        # non-posted and completion types of VC0 each send an UpdateFC per 1 KB
        self.assertEqual(3, self.inputs.active_types)
        acks, other_types = budget.per_kilobyte_dllps(self.inputs)
        self.assertAlmostEqual(acks, other_types)
        items = [row[0] for row in self.tables["share"].rows]
        self.assertIn("UpdateFCs of 2 more active types per 1 KB", items)

    def test_refresh_row(self):
        self.assertEqual(96, budget.refresh_interval_us(self.inputs))
        self.assertAlmostEqual(6 * 9 / 96 / 144, budget.refresh_fraction(self.inputs))
        items = [row[0] for row in self.tables["share"].rows]
        self.assertIn("UpdateFC refresh, 6 idle types every 96 us", items)

    def test_trigger_latency(self):
        trigger = self.tables["trigger"]
        self.assertAlmostEqual(4.596, trigger.slot, places=3)
        self.assertAlmostEqual(4.546, trigger.host, places=3)
        self.assertLess(trigger.slot, 5.0)

    def test_round_trips_and_buffers(self):
        trips = self.tables["round"].totals
        self.assertAlmostEqual(16.7875, trips["VC0 Ack"], places=6)
        self.assertAlmostEqual(16.7875 + 109 / 72, trips["VC0 credit"], places=6)
        self.assertAlmostEqual(5.037, trips["VC1 Ack"], places=3)
        buffers = self.tables["buffers"]
        self.assertLess(buffers.ack_need, 8192)
        self.assertEqual(23, buffers.vc1_need)

    def test_release_figure_is_the_unit_test_limit(self):
        text = (REPO / "tb/unit/rx/unit.mk").read_text()
        limit = [line.split(":=")[1].strip() for line in text.splitlines()
                 if line.startswith("RX_RELEASE_CYCLES")]
        self.assertEqual([str(self.inputs.queue_release_cycles)], limit)

    def test_delay_range(self):
        window = self.tables["range"]
        self.assertEqual(11, window.hysteresis)
        self.assertAlmostEqual(48.8, window.drift, places=1)
        self.assertAlmostEqual(1158.3, self.tables["window"].eye, places=1)

    def test_pll_arithmetic(self):
        rows = {(row[0], row[1]): row for row in self.tables["pll"].rows}
        self.assertEqual(("5", "720", "240"), (rows["link", "CLKOP"][5], rows["link", "CLKOP"][6],
                                              rows["link", "CLKOP"][7]))
        self.assertEqual("72", rows["link", "CLKOS"][7])
        self.assertEqual(("625", "125"), (rows["Ethernet", "CLKOP"][6],
                                          rows["Ethernet", "CLKOP"][7]))

    def test_flash_divider(self):
        half, read, setup, hold = budget.flash_paths(self.inputs, 4)
        self.assertGreater(min(read, setup, hold), 0)
        self.assertLess(budget.flash_paths(self.inputs, 2)[1], 0)


# ============================================================================
# Bad inputs
# ============================================================================

class BadInputs(unittest.TestCase):

    def test_short_tap_breaks_the_wrap(self):
        inputs = dataclasses.replace(budget.Inputs(), tap_ps=20.0)
        self.assertIn("wrap lands inside the guards", failed_names(inputs))

    def test_short_aos_interval_breaks_the_share(self):
        inputs = dataclasses.replace(budget.Inputs(), aos_interval_us=20.0)
        self.assertIn("payload share", failed_names(inputs))

    def test_old_aos_floor_fails_with_the_refresh(self):
        inputs = dataclasses.replace(budget.Inputs(), aos_interval_floor_us=45.0)
        self.assertIn("payload share at the AOS interval floor", failed_names(inputs))

    def test_floor_of_two_active_types_fails_with_three(self):
        # 53 us kept 85% with two active types; with three it gives 84.37%
        inputs = dataclasses.replace(budget.Inputs(), aos_interval_floor_us=53.0)
        failed = failed_names(inputs)
        self.assertIn("payload share at the AOS interval floor", failed)
        self.assertIn("AOS interval floor us", failed)

    def test_floor_a_microsecond_short_fails(self):
        inputs = dataclasses.replace(budget.Inputs(), aos_interval_floor_us=76.0)
        self.assertIn("payload share at the AOS interval floor", failed_names(inputs))

    def test_short_refresh_breaks_the_share_at_the_floor(self):
        inputs = dataclasses.replace(budget.Inputs(), refresh_ticks=3)
        failed = failed_names(inputs)
        self.assertIn("payload share at the AOS interval floor", failed)
        self.assertIn("rtl/tl/link/ll_tx.sv refresh_ticks", failed)

    def test_slow_release_needs_more_header_credits(self):
        inputs = dataclasses.replace(budget.Inputs(), queue_release_cycles=20000)
        self.assertIn("header credits", failed_names(inputs))

    def test_deeper_vc1_queue_breaks_the_trigger_bound(self):
        inputs = dataclasses.replace(budget.Inputs(), vc1_queue=12)
        self.assertIn("trigger latency from a slot us", failed_names(inputs))

    def test_wrong_pll_divider_is_found(self):
        rtl = budget.read_rtl_plls(REPO / "rtl/clock/clock_ring.sv")
        for pll in rtl:
            if pll.get("CLKFB_DIV") == 48:
                pll["CLKFB_DIV"] = 47
        table = budget.pll(budget.Inputs(), rtl)
        failed = [check.name for check in table.checks if not check.passed]
        self.assertIn("link PLL dividers found in the RTL", failed)

    def test_missing_rtl_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            root = Path(folder)
            (root / "rtl/clock").mkdir(parents=True)
            shutil.copy(REPO / "rtl/clock/clock_ring.sv", root / "rtl/clock")
            failed = failed_names(budget.Inputs(), root)
        self.assertIn("rtl/lane/gear/pair_ctrl.sv guard_low", failed)

    def test_rtl_without_pll_is_an_error(self):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "empty.sv"
            path.write_text("module empty; endmodule\n")
            with self.assertRaises(ValueError):
                budget.read_rtl_plls(path)

    def test_command_exits_with_an_error(self):
        result = subprocess.run([sys.executable, str(SCRIPT), "--set", "tap_ps=20",
                                 "--table", "range"], capture_output=True, text=True)
        self.assertEqual(1, result.returncode)
        self.assertIn("FAIL range: wrap lands inside the guards", result.stderr)


# ============================================================================
# Documents
# ============================================================================

class Documents(unittest.TestCase):

    def test_quoted_tables_match(self):
        every = budget.evaluate(budget.Inputs())
        for document, keys in DOCUMENTS.items():
            path = REPO / document
            quoted = {line.split(": ")[1] for line in path.read_text().splitlines()
                      if budget.MARKER.match(line)}
            self.assertEqual(keys, quoted, document)
            self.assertEqual([], budget.quote(path, every, write=False), document)

    def test_documents_render_without_messages(self):
        import docutils.core

        for document in list(DOCUMENTS) + ["doc/design_review.rst"]:
            messages = io.StringIO()
            docutils.core.publish_doctree(
                (REPO / document).read_text(), source_path=str(REPO / document),
                settings_overrides={"report_level": 1, "halt_level": 5,
                                    "warning_stream": messages})
            self.assertEqual("", messages.getvalue(), document)


if __name__ == "__main__":
    unittest.main()
