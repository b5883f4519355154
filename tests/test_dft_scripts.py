"""Scan shift and reset checks on small netlists."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases"


def run_script(script, *arguments):
    with tempfile.TemporaryDirectory() as work:
        run = subprocess.run(
            [sys.executable, str(ROOT / "scripts" / script), *arguments, "--work", work],
            capture_output=True, text=True, timeout=120)
    print(run.stdout, flush=True)
    return run


class ScanShift(unittest.TestCase):
    def shift(self, case, *options):
        print(f"shifting through {case}", flush=True)
        return run_script("scan_shift.py", "scan_tiny", "--netlist", str(CASE / case),
                          "--chains", "2", *options)

    def test_good_chains_pass(self):
        run = self.shift("scan_good.v")
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)
        self.assertIn("chain   0      3 flops", run.stdout)
        self.assertIn("2 of 2 chains shifted their pattern", run.stdout)
        self.assertIn("PASS", run.stdout)

    def test_chains_through_a_block_pass(self):
        print("shifting through a top and its block", flush=True)
        run = run_script("scan_shift.py", "scan_top", "--netlist", str(CASE / "scan_top.v"),
                         "--block", f"scan_tiny={CASE / 'scan_good.v'}", "--chains", "3")
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)
        self.assertIn("scan_top chain   1      3 flops  inverted", run.stdout)
        self.assertIn("PASS", run.stdout)

    def test_broken_link_fails(self):
        run = self.shift("scan_broken_link.v")
        self.assertEqual(run.returncode, 1)
        self.assertIn("broken after 1 flops", run.stdout)
        self.assertIn("f11", run.stdout)
        self.assertIn("1 of 2 chains shifted their pattern", run.stdout)

    def test_mixed_clocks_fail(self):
        run = self.shift("scan_mixed_clocks.v")
        self.assertEqual(run.returncode, 1)
        self.assertIn("mixes clocks clk, other_clk", run.stdout)

    def test_flop_on_no_chain_fails(self):
        run = self.shift("scan_orphan_flop.v")
        self.assertEqual(run.returncode, 1)
        self.assertIn("1 flops are on no chain, for example loose", run.stdout)

    def test_shut_clock_gate_fails_in_simulation(self):
        run = self.shift("scan_gate_shut.v")
        self.assertEqual(run.returncode, 1)
        self.assertIn("wrong bits at scan_out[1]", run.stdout)

    def test_long_chain_fails(self):
        run = self.shift("scan_good.v", "--max-flops", "2", "--no-sim")
        self.assertEqual(run.returncode, 1)
        self.assertIn("3 flops, over the limit of 2", run.stdout)

    def test_chain_ending_on_a_synchronizer_fails(self):
        run = self.shift("scan_good.v", "--no-tail", "f0*", "--no-sim")
        self.assertEqual(run.returncode, 1)
        self.assertIn("ends on the synchronizer stage f02", run.stdout)

    def test_wrong_chain_count_fails(self):
        run = run_script("scan_shift.py", "scan_tiny", "--netlist", str(CASE / "scan_good.v"),
                         "--chains", "3", "--no-sim")
        self.assertEqual(run.returncode, 1)
        self.assertIn("where 3 chains are expected", run.stdout)

    def test_missing_netlist_fails(self):
        run = self.shift("no_such_netlist.v")
        self.assertEqual(run.returncode, 1)
        self.assertIn("missing netlist", run.stdout)


class ResetCheck(unittest.TestCase):
    def check(self, case):
        print(f"simulating {case} through reset", flush=True)
        return run_script("xcheck.py", "xcheck_tiny", "--netlist", str(CASE / case),
                          "--controls", "valid")

    def test_reset_flag_passes(self):
        run = self.check("xcheck_good.v")
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)
        self.assertIn("valid            ok, ends as 0", run.stdout)

    def test_flag_without_reset_fails(self):
        run = self.check("xcheck_unreset.v")
        self.assertEqual(run.returncode, 1)
        self.assertIn("valid            FAIL unknown", run.stdout)

    def test_unknown_output_name_fails(self):
        run = run_script("xcheck.py", "xcheck_tiny", "--netlist", str(CASE / "xcheck_good.v"),
                         "--controls", "ready")
        self.assertEqual(run.returncode, 1)
        self.assertIn("has no output ready", run.stdout)


if __name__ == "__main__":
    unittest.main()
