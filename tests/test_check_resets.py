# ============================================================================
# test_check_resets.py : reset path check on small designs and on the MAC
# ============================================================================

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "scripts"))

import check_resets  # noqa: E402

CASES = REPO / "tests" / "cases" / "reset_check"
ENVIRONMENT = {"PATH": "/usr/local/bin:/usr/bin:/bin", "TMPDIR": "/tmp"}


def netlist(sources, top, folder):
    """Flattened netlist of top after proc, as the check reads it."""
    path = Path(folder) / f"{top}.json"
    script = (f"read_slang {' '.join(str(source) for source in sources)} --top {top}; "
              f"hierarchy -top {top}; proc; flatten; opt_clean; write_json {path}")
    subprocess.run(["yosys", "-q", "-p", script], check=True, capture_output=True, cwd=REPO, env=ENVIRONMENT)
    return path


class ResetCheckTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.temp = tempfile.TemporaryDirectory()

    @classmethod
    def tearDownClass(cls):
        cls.temp.cleanup()

    def run_check(self, sources, top, resets):
        path = netlist(sources, top, self.temp.name)
        arguments = [str(path)] + [f"--reset={reset}" for reset in resets]
        return check_resets.main(arguments)

    def pair(self, top):
        return self.run_check([CASES / "reset_pairs.sv"], top, ["domain_rst_n"])

    def test_asynchronous_framer_fails(self):
        self.assertEqual(self.pair("pair_async"), 1)

    def test_synchronized_framer_passes(self):
        self.assertEqual(self.pair("pair_sync"), 0)

    def test_shared_reset_and_other_clock_pass(self):
        self.assertEqual(self.pair("pair_shared"), 0)

    def test_unknown_reset_port_fails(self):
        path = netlist([CASES / "reset_pairs.sv"], "pair_sync", self.temp.name)
        self.assertEqual(check_resets.main([str(path), "--reset=no_such_rst_n"]), 1)

    def test_missing_netlist_fails(self):
        self.assertEqual(check_resets.main([str(Path(self.temp.name) / "absent.json"), "--reset=rst_n"]), 1)

    # Every flop that an Ethernet framer feeds on its own clock
    def test_mac_core(self):
        common = ["rtl/common/sync_bit.sv", "rtl/common/cdc_reset_side.sv", "rtl/common/cdc_reset_join.sv",
                  "rtl/common/cdc_handshake.sv", "rtl/common/async_fifo_body.sv"]
        eth = [line.strip() for line in (REPO / "rtl" / "eth" / "eth.f").read_text().splitlines()
               if line.strip() and not line.startswith("//")]
        sources = common + [source for source in eth if not source.endswith(("eth_rgmii_io.sv", "eth_mac.sv"))]
        self.assertTrue(all((REPO / source).is_file() for source in sources))
        self.assertEqual(self.run_check(sources, "eth_mac_core", ["eth_rx_rst_n", "eth_tx_rst_n"]), 0)


if __name__ == "__main__":
    unittest.main()
