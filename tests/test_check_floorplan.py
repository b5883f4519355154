"""Floorplan check on a known bad layout."""

import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases"


class TurnedMacro(unittest.TestCase):
    def test_fails_on_turned_macro_and_misplaced_pin(self):
        print("checking the request partition case with a turned macro", flush=True)
        run = subprocess.run(
            [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "txg_req",
             "--def", str(CASE / "req_turned_macro.def"),
             "--settings", str(CASE / "req_turned_macro.tcl")],
            capture_output=True, text=True)
        print(run.stdout, flush=True)
        self.assertEqual(run.returncode, 1, run.stderr)
        self.assertIn("u_table is placed R90", run.stdout)
        self.assertIn("d2h_valid is on the east edge", run.stdout)
        self.assertIn("FAIL", run.stdout)

    def test_missing_layout_is_an_error(self):
        print("checking that a missing DEF fails", flush=True)
        run = subprocess.run(
            [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "txg_req",
             "--def", str(CASE / "no_such_layout.def"),
             "--settings", str(CASE / "req_turned_macro.tcl")],
            capture_output=True, text=True)
        self.assertNotEqual(run.returncode, 0)
        self.assertIn("ERROR", run.stdout)


if __name__ == "__main__":
    unittest.main()
