"""Judging of the throughput draws."""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import throughput  # noqa: E402

PASSED = """[0] workload: round trip 4 to 200 cycles, 512 credits
FIGURE stream_gbps 61.42
FIGURE stream_idle_cycles 0
FIGURE request_idle_cycles 0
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

CRASH = """FIGURE stream_gbps 61.42
FIGURE stream_idle_cycles 0
Segmentation fault
"""

TIMEOUT = "BENCH FAIL time-out after 600 s\n"

BUSY_PASSED = """[209] workload: busy queues 9 10
FIGURE stream_gbps 34.43
FIGURE stream_idle_cycles 5650
FIGURE request_idle_cycles 5270
FIGURE busy_beats_per_cycle 0.5292
FIGURE busy_late_cycles 0
[14475] workload: no idle cycle with a complete packet waiting over 12 cycles
BENCH PASS
"""

BUSY_LATE = """idle cycle 8651: no packet open, queue 9 has held a complete packet of 16 lines since cycle 8638
FIGURE stream_gbps 23.42
FIGURE stream_idle_cycles 7608
FIGURE busy_beats_per_cycle 0.3660
FIGURE busy_late_cycles 3732
BENCH FAIL 3732 idle cycles with a complete packet waiting over 12 cycles, the longest 119 cycles (cycle 14490, 15098830)
"""

ONELINE_PASSED = """FIGURE stream_gbps 30.71
FIGURE stream_idle_cycles 10001
FIGURE oneline_beats_per_cycle 0.49995
BENCH PASS
"""

ONELINE_SHORT = """FIGURE stream_gbps 30.70
FIGURE stream_idle_cycles 10002
FIGURE oneline_beats_per_cycle 0.49990
BENCH FAIL 9998 beats in the 20000-cycle window, below half rate (cycle 24509, 25538628)
"""


def result(kind, queues, link, seed, output, status=0, busy=0):
    print(f"judging {kind} Q = {queues}, {link} link, seed {seed}", flush=True)
    draw = dict(kind=kind, queues=queues, link=link, busy=busy, seed=seed)
    return dict(draw, **throughput.judge(kind, output, status))


class Workload(unittest.TestCase):
    def test_clean_run_passes(self):
        self.assertEqual(throughput.judge_all([result("least", 4, "random", 1, PASSED),
                                               result("random", 10, "fixed", 1, PASSED)])[0], [])

    def test_idle_fails(self):
        problems, _ = throughput.judge_all([result("random", 4, "fixed", 2, IDLE, 1)])
        self.assertEqual(len(problems), 1)
        self.assertIn("14 idle cycles", problems[0])

    def test_one_idle_draw_among_clean_ones_fails(self):
        problems, _ = throughput.judge_all([result("least", 4, "random", 1, PASSED),
                                         result("random", 10, "fixed", 3, IDLE, 1),
                                         result("least", 10, "fixed", 3, PASSED)])
        self.assertEqual(len(problems), 1)
        self.assertIn("random Q = 10, fixed link, seed 3", problems[0])

    def test_other_failure_fails(self):
        problems, _ = throughput.judge_all([result("least", 10, "random", 5, BROKEN, 1)])
        self.assertIn("ends early", problems[0])

    def test_missing_figures_fail(self):
        problems, _ = throughput.judge_all([result("least", 10, "random", 5, "BENCH PASS\n")])
        self.assertIn("no figure stream_gbps, stream_idle_cycles", problems[0])

    def test_crash_fails(self):
        problems, _ = throughput.judge_all([result("random", 10, "random", 6, CRASH, -11)])
        self.assertIn("no BENCH PASS (exit status -11)", problems[0])

    def test_bad_exit_after_pass_fails(self):
        problems, _ = throughput.judge_all([result("random", 4, "random", 6, PASSED, 1)])
        self.assertIn("exit status 1 after BENCH PASS", problems[0])

    def test_time_out_fails(self):
        problems, _ = throughput.judge_all([result("random", 4, "fixed", 7, TIMEOUT, -1)])
        self.assertIn("time-out after 600 s", problems[0])

    def test_idle_cycles_fail_a_workload_draw_that_passed_the_bench(self):
        problems, _ = throughput.judge_all([result("random", 4, "fixed", 8, BUSY_PASSED)])
        self.assertIn("5650 idle cycles", problems[0])


class Busy(unittest.TestCase):
    def test_idle_stream_without_waiting_packet_passes(self):
        self.assertEqual(throughput.judge_all([result("busy", 4, "fixed", 1, BUSY_PASSED, busy=2)])[0], [])

    def test_waiting_packet_fails(self):
        problems, _ = throughput.judge_all([result("busy", 4, "fixed", 1, BUSY_LATE, 1, busy=2)])
        self.assertEqual(len(problems), 1)
        self.assertIn("2 busy queues", problems[0])
        self.assertIn("3732 idle cycles with a complete packet waiting", problems[0])

    def test_missing_monitor_figure_fails(self):
        problems, _ = throughput.judge_all([result("busy", 10, "random", 2, PASSED, busy=3)])
        self.assertIn("no figure busy_beats_per_cycle, busy_late_cycles", problems[0])

    def test_crash_fails(self):
        output = BUSY_PASSED.replace("BENCH PASS\n", "Aborted\n")
        problems, _ = throughput.judge_all([result("busy", 10, "random", 2, output, -6, busy=4)])
        self.assertIn("no BENCH PASS", problems[0])

    def test_failure_the_figures_do_not_show_fails(self):
        output = BUSY_PASSED.replace("BENCH PASS", "BENCH FAIL 0 idle cycles with a complete packet waiting")
        problems, _ = throughput.judge_all([result("busy", 4, "random", 3, output, 1, busy=2)])
        self.assertIn("BENCH FAIL 0 idle cycles", problems[0])


class OneLine(unittest.TestCase):
    def test_half_rate_less_one_beat_passes(self):
        self.assertEqual(throughput.judge_all([result("oneline", 10, "fixed 100", 1, ONELINE_PASSED)])[0], [])

    def test_two_beats_short_fails(self):
        problems, _ = throughput.judge_all([result("oneline", 10, "fixed 100", 1, ONELINE_SHORT, 1)])
        self.assertIn("9998 beats in 20000 cycles, below 9999", problems[0])

    def test_missing_figure_fails(self):
        problems, _ = throughput.judge_all([result("oneline", 4, "fixed 100", 2, PASSED)])
        self.assertIn("no figure oneline_beats_per_cycle", problems[0])

    def test_crash_fails(self):
        output = ONELINE_PASSED.replace("BENCH PASS\n", "Segmentation fault\n")
        problems, _ = throughput.judge_all([result("oneline", 4, "fixed 100", 3, output, -11)])
        self.assertIn("no BENCH PASS", problems[0])


class Plan(unittest.TestCase):
    def test_draw_counts(self):
        counts = {"random": 64, "least": 16, "busy": 4, "oneline": 4}
        draws = throughput.plan([4, 10], throughput.KINDS, counts)
        totals = {kind: sum(1 for d in draws if d["kind"] == kind) for kind in throughput.KINDS}
        self.assertEqual(totals, {"random": 256, "least": 64, "busy": 48, "oneline": 8})

    def test_links(self):
        draws = throughput.plan([4], ["least", "busy", "oneline"], {"least": 1, "busy": 1, "oneline": 1})
        options = {(d["kind"], d["link"], d["busy"]): d["options"] for d in draws}
        self.assertIn("+credits=400", options[("least", "fixed", 0)])
        self.assertIn("+credits=512", options[("busy", "fixed", 3)])
        self.assertIn("+rtt=100:100", options[("oneline", "fixed 100", 0)])
        self.assertIn("+busy=4", options[("busy", "random", 4)])

    def test_summary_counts_failing_draws(self):
        rows = throughput.summary([result("busy", 4, "fixed", 1, BUSY_PASSED, busy=2),
                                   result("busy", 4, "random", 1, BUSY_LATE, 1, busy=2),
                                   result("oneline", 4, "fixed 100", 1, "Segmentation fault\n", -11)])
        self.assertEqual(rows[0], ["busy", "Q = 4", "2", "1", "3732 late idle cycles", "0.3660 beats a cycle"])
        self.assertEqual(rows[1], ["oneline", "Q = 4", "1", "1", "none", "none"])


class ListedMisses(unittest.TestCase):
    def misses(self, text):
        path = Path(self.folder.name) / "misses.csv"
        path.write_text(text)
        return throughput.read_misses(str(path))

    def setUp(self):
        import tempfile
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.folder.cleanup()

    def test_listed_miss_that_fails_is_listed(self):
        misses = self.misses("# known\nkind,queues,link,busy,seed,cause\nrandom,4,fixed,0,2,lag\n")
        problems, listed = throughput.judge_all([result("random", 4, "fixed", 2, IDLE, 1)], misses)
        self.assertEqual(problems, [])
        self.assertEqual(len(listed), 1)
        self.assertIn("listed: lag", listed[0])

    def test_listed_miss_that_passes_fails(self):
        misses = self.misses("kind,queues,link,busy,seed,cause\nleast,4,random,0,1,lag\n")
        problems, listed = throughput.judge_all([result("least", 4, "random", 1, PASSED)], misses)
        self.assertEqual(listed, [])
        self.assertIn("take it off the list", problems[0])

    def test_unlisted_miss_fails_beside_a_listed_one(self):
        misses = self.misses("kind,queues,link,busy,seed,cause\nrandom,4,fixed,0,2,lag\n")
        problems, listed = throughput.judge_all([result("random", 4, "fixed", 2, IDLE, 1),
                                                 result("random", 4, "fixed", 3, IDLE, 1)], misses)
        self.assertEqual(len(listed), 1)
        self.assertEqual(len(problems), 1)
        self.assertIn("seed 3", problems[0])

    def test_miss_without_cause_is_refused(self):
        with self.assertRaises(SystemExit):
            self.misses("kind,queues,link,busy,seed,cause\nrandom,4,fixed,0,2,\n")


if __name__ == "__main__":
    unittest.main()
