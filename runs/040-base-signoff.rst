First whole sign-off of the base
================================

The sign-off command ran in full on each level at 960 MHz (``CORE_PERIOD_PS``
unset), with ``--record``, on the layouts of commit b6e6568 (runs 010, 012
and 013) and the bench of commit 4c08f60. The request partition and the slice
ran side by side, the top after them.

Request partition
-----------------

Every check passes but the goal on the workload's idle cycles, which is
listed, so the verdict is open::

  PASS  slack        36 of 36 items passed, 159 s
  PASS  mutants      2 of 2 items passed, 863 s
  PASS  ir           2 of 2 items passed, 964 s
  OPEN  goals        0 of 1 items passed, 0 s
          fail bench_stream_idle_cycles: 1 (at most 0)
  SIGNOFF OPEN txg_req (not signed off): 27 passed; open: goals

Slice
-----

Two checks fail beyond the listed goal::

  FAIL  electrical   11 of 13 items passed, 930 s
          fail slew/func/SS: 29 pins over; worst rebuffer355/A 0.3241 ns (at most 0.32)
  FAIL  mutants      1 of 2 items passed, 1394 s
          fail all: 73.333 % (at least 85), 22 of 30 caught
  SIGNOFF FAIL txg_slice (not signed off): 25 passed; failed: mutants, electrical; open: goals

The slew misses lie on the ``scan_en`` buffer tree, which the flow's repair
does not see because the functional constraints hold ``scan_en`` by case
analysis; the ECO round lifts that hold and clears them (run 030). The mutant
survivors are listed in ``doc/verification.rst``. Both were entered in
``signoff/pending`` after this run started, so a rerun reads them as open.

========================  =================  =================
figure                    request            slice
========================  =================  =================
setup slack, worst (ps)   +78.8              +19.2
hold slack, worst (ps)    +10.6              +5.7
clock latency (ps)        212                263
clock skew (ps)           39.7               29.9
clock-pin slew, TT (ps)   29.3               30.5
port skew (ps)            19.1               19.1
utilization               54.2%              52.4%
die (um)                  142.83 x 97.20     250.78 x 167.94
core (um)                 140.67 x 95.04     248.62 x 165.78
cells placed              17,983             52,443
power (mW)                36.2               71.9
static IR drop            0.50%              1.20%
router violations         0                  0
lines and branches        100% and 100%      100% and 100%
mutants, all and control  90% and 100%       73% and 95%
========================  =================  =================

The SRAM paths rest on the typical-only fakeram views with a 10% derate, so
their figures are estimates. Power and IR drop come from the workload run on
the final netlist, with 4 mW per 64x256, 5 mW per 256x128 and 3 mW per 256x64
macro.

Top
---

The top's run started after the partitions' and had not finished when these
figures were taken, so its timing, electrical, layout and deck checks are not
yet recorded here. The checks that had ended::

  PASS  size, equiv, rtl, placement, grid
  PASS  bench        16 of 16 items passed, 373 s
  PASS  coverage     4 of 4 items passed, 502 s
  PASS  gatesim      24 of 24 items passed, 569 s
  PASS  mutants      2 of 2 items passed, 1439 s
  FAIL  structure    5 of 6 items passed, 79 s
          fail unread_input: 31 unread inputs ...: apb_penable, apb_pwdata[10] ...
  FAIL  crossings    3 of 7 items passed, 629 s
          fail unlisted/func: u_reset.second_stage[5] (core_clk) to
               u_apb.u_core_running_sync.first_stage (apb_clk)
          fail synchroniser/u_apb.request: u_apb.request reaches scan_out[0]
          fail reset/core_rst_n: core_rst_n to u_desc.ready: stage 1 of 2 ...

The unread APB inputs are now allowed with their reason (the register file
uses write data bits 1 to 0 only, and an access starts in its setup cycle),
and the crossing into the APB side's reset synchronizer is named by its
source register. The chain that ends on ``u_apb.request`` and the raw reset
reaching the descriptor stage's registers are listed in
``signoff/pending`` and not yet fixed. None of these was rerun.
