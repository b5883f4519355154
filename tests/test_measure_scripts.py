"""Measurement scripts on known bad inputs."""

import os
import shutil
import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases"
SCRIPTS = ROOT / "scripts"
PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))


def run_script(name, *arguments):
    print(f"running {name} {' '.join(map(str, arguments))}", flush=True)
    run = subprocess.run([sys.executable, str(SCRIPTS / name), *map(str, arguments)], capture_output=True, text=True)
    print(run.stdout, flush=True)
    return run


class SlvtShare(unittest.TestCase):
    def test_fails_over_the_limit(self):
        run = run_script("measure_vt.py", CASE / "measure_slvt_heavy.v")
        self.assertEqual(run.returncode, 1, run.stderr)
        self.assertIn("6 cells", run.stdout)
        self.assertIn("SLVT 50.0%", run.stdout)
        self.assertIn("FAIL", run.stdout)

    def test_missing_netlist_is_an_error(self):
        run = run_script("measure_vt.py", CASE / "no_such_netlist.v")
        self.assertEqual(run.returncode, 2)
        self.assertIn("ERROR", run.stdout)


class HoldBuffers(unittest.TestCase):
    def test_counts_hold_buffers(self):
        run = run_script("measure_hold_buffers.py", CASE / "measure_slvt_heavy.v")
        self.assertEqual(run.returncode, 0, run.stderr)
        self.assertIn("2 of 6 cells", run.stdout)

    def test_netlist_without_cells_is_an_error(self):
        run = run_script("measure_hold_buffers.py", CASE / "measure_cells.lef")
        self.assertEqual(run.returncode, 2)
        self.assertIn("ERROR", run.stdout)


class Utilization(unittest.TestCase):
    def test_fails_far_from_the_target(self):
        run = run_script("measure_utilization.py", CASE / "measure_sparse.def",
                         "--lef", CASE / "measure_cells.lef", "--target", 52)
        self.assertEqual(run.returncode, 1, run.stderr)
        self.assertIn("utilization: 26.1%", run.stdout)
        self.assertIn("FAIL", run.stdout)

    def test_layout_without_rows_is_an_error(self):
        run = run_script("measure_utilization.py", CASE / "measure_wide_channel.def",
                         "--lef", CASE / "measure_cells.lef", "--target", 54)
        self.assertEqual(run.returncode, 2)
        self.assertIn("ERROR the DEF has no rows", run.stdout)


class Channels(unittest.TestCase):
    def test_fails_on_a_wide_channel(self):
        run = run_script("measure_channels.py", CASE / "measure_wide_channel.def",
                         "--lef", CASE / "measure_cells.lef", "--partition", "partition_block")
        self.assertEqual(run.returncode, 1, run.stderr)
        self.assertIn("u_east lies 20.000 um east of u_west: FAIL", run.stdout)
        self.assertIn("u_north lies 12.000 um north of u_west: PASS", run.stdout)

    def test_no_partition_is_an_error(self):
        run = run_script("measure_channels.py", CASE / "measure_wide_channel.def",
                         "--lef", CASE / "measure_cells.lef", "--partition", "no_such_block")
        self.assertEqual(run.returncode, 2)
        self.assertIn("ERROR", run.stdout)


@unittest.skipUnless(shutil.which("sta") and PLATFORM.is_dir(), "needs the timer and the platform")
class FlatTiming(unittest.TestCase):
    def flat_run(self, **settings):
        environment = dict(os.environ, CORNER="SS", MODE="func", PLATFORM_DIR=str(PLATFORM), TOP="flat_top",
                           NETLISTS=f"{CASE / 'flat_slow_tree_top.v'} {CASE / 'flat_slow_tree_part.v'}",
                           SDC=str(CASE / "flat_slow_tree.sdc"))
        environment.update(settings)
        print("running the flat timing script on the clock chain case", flush=True)
        run = subprocess.run(["sta", "-no_splash", "-exit", str(SCRIPTS / "measure_flat_timing.tcl")],
                             capture_output=True, text=True, env=environment)
        lines = [line for line in run.stdout.splitlines() if line.startswith("flat timing")]
        print("\n".join(lines), flush=True)
        return run

    def test_fails_on_a_long_clock_chain(self):
        run = self.flat_run()
        self.assertEqual(run.returncode, 1, run.stderr)
        self.assertRegex(run.stdout, r"func/SS insertion_ps \d+\.\d against 595: FAIL")
        self.assertIn("skew_ps 0.0 against 100: PASS", run.stdout)

    def test_missing_constraints_are_an_error(self):
        run = self.flat_run(SDC=str(CASE / "no_such_constraints.sdc"))
        self.assertEqual(run.returncode, 2)
        self.assertIn("ERROR", run.stdout)


if __name__ == "__main__":
    unittest.main()


class IrSplit(unittest.TestCase):
    def measure(self, layout, voltage_map="ir_map"):
        return run_script("measure_ir_split.py", CASE / f"{layout}.def", "--lef", CASE / "ir_block.lef",
                          "--partition", f"strap_block={CASE / 'ir_block_report.json'}",
                          "--voltage", CASE / voltage_map / "VDD.voltage.csv",
                          "--voltage", CASE / voltage_map / "VSS.voltage.csv",
                          "--rc", PLATFORM / "setRC.tcl", "--tech-lef", PLATFORM / "lef" / "asap7_tech_1x_201209.lef",
                          "--volts", 0.7, "--limit", 1.5)

    def test_passes_with_vias_along_the_strap(self):
        run = self.measure("ir_fed")
        self.assertEqual(run.returncode, 0, run.stderr)
        self.assertIn("pass u_block VDD: 7.1 mA over 1 strap and 10 via arrays", run.stdout)
        self.assertIn("ir split: PASS", run.stdout)

    def test_fails_on_a_strap_fed_at_one_end(self):
        run = self.measure("ir_sparse")
        self.assertEqual(run.returncode, 1, run.stderr)
        self.assertIn("fail u_block VDD", run.stdout)
        self.assertIn("ir split: FAIL", run.stdout)

    def test_fails_on_a_hot_top_cell(self):
        run = self.measure("ir_fed", "ir_hot")
        self.assertEqual(run.returncode, 1, run.stderr)
        self.assertIn("fail top cells VDD: 15.000 mV", run.stdout)

    def test_strap_without_vias_is_an_error(self):
        run = self.measure("ir_unfed")
        self.assertEqual(run.returncode, 2)
        self.assertIn("ERROR", run.stdout)
