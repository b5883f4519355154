"""Judging of the throughput draws."""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import throughput  # noqa: E402

PASSED = """[0] workload: round trip 4 to 200 cycles, 512 credits
FIGURE stream_gbps 61.42
FIGURE stream_idle_cycles 0
BENCH PASS
"""

IDLE = """FIGURE stream_gbps 61.38
FIGURE stream_idle_cycles 14
BENCH FAIL 14 idle cycles in the steady-state window (cycle 26263, 27366296)
"""

BROKEN = """FIGURE stream_gbps 61.42
FIGURE stream_idle_cycles 0
BENCH FAIL packet of queue 3 ends early (cycle 9000, 9375000)
"""


def result(queues, source, mode, seed, output):
    print(f"judging Q = {queues} {source} source, {mode} link, seed {seed}", flush=True)
    return dict(queues=queues, source=source, mode=mode, seed=seed, **throughput.judge(output))


class Judge(unittest.TestCase):
    def test_clean_run_passes(self):
        self.assertEqual(throughput.judge_all([result(4, "least", "random", 1, PASSED)]), [])

    def test_idle_fails(self):
        problems = throughput.judge_all([result(4, "random", "fixed", 2, IDLE)])
        self.assertEqual(len(problems), 1)
        self.assertIn("14 idle cycles", problems[0])

    def test_one_idle_draw_among_clean_ones_fails(self):
        problems = throughput.judge_all([result(4, "least", "random", 1, PASSED),
                                         result(10, "random", "fixed", 3, IDLE),
                                         result(10, "least", "fixed", 3, PASSED)])
        self.assertEqual(len(problems), 1)
        self.assertIn("Q = 10 random source, fixed link, seed 3", problems[0])

    def test_other_failure_fails(self):
        problems = throughput.judge_all([result(10, "least", "random", 5, BROKEN)])
        self.assertIn("ends early", problems[0])

    def test_missing_figures_fail(self):
        problems = throughput.judge_all([result(10, "least", "random", 5, "BENCH PASS\n")])
        self.assertIn("no stream figures", problems[0])

    def test_crash_fails(self):
        problems = throughput.judge_all([result(10, "random", "random", 6, "FIGURE stream_gbps 61.42\n"
                                                                           "FIGURE stream_idle_cycles 0\n"
                                                                           "Segmentation fault\n")])
        self.assertIn("no BENCH PASS", problems[0])


if __name__ == "__main__":
    unittest.main()
