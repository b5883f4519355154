make signoff on the mended start-up wait, and the banks run
===========================================================

``make signoff`` ran as one command from a clean clone of 3c21c5b (the RTL
of adb6acd, the flow of 107790b, the top's ECO margin of 5dc9e0c and the
bench of 08e5f60), with a build folder that was empty at the start and
84 GB of free disk, from 01:07. The signoff 1.6d command ran with
``--record``, the Makefile's default. The clone lies outside the project's
usual place, so each run's ``lock`` check had no locked files to compare and
reported N/A; ``signoff lock`` in the project's own checkout gave LOCK PASS
the same day. Beside the top's two runs, the function groups of the three
levels ran on the bench of bdd1eab (section Banks run).

Steps
-----

The times are those of the target's log, of the build folder's files and
of its memory sampler.

=================================  =============  ===================================
step                               time           result
=================================  =============  ===================================
partitions' layouts and views      01:07 - 01:11  built
``txg_slice``, 8 cores             01:11 - 02:07  SIGNOFF OPEN, on ``mutants`` only
``txg_req``, 4 cores               01:11 - 02:29  SIGNOFF PASS
top layout, ECO rounds             01:11 - 01:16  built, every round equivalent
own checks, flat timing, hand-off  01:16 - 02:16  all pass, 66 views listed
``txg_slice_eco``, 9 cores         02:31 - 03:19  SIGNOFF OPEN, on ``mutants`` only
``txg_req_eco``, 5 cores           02:31 - 03:22  SIGNOFF PASS
``txg_top``, 14 cores              03:22 - 05:34  SIGNOFF OPEN, on ``ir`` and ``levels``
``make measure-ir``                05:34 - 05:35  PASS
``txg_top_eco``, 14 cores          05:35 -        not ended at this commit
``make measure-ir-eco``            -              not ended at this commit
=================================  =============  ===================================

This record was first committed while the revision's top run was going.
The build folder of this run was lost before the next session, so the
revision's top run and ``make measure-ir-eco`` have no known result; the
next layout of the top and its sign-off are in runs/058.

The same layouts
----------------

Every level was built again from the sources. The ECO rounds' records equal
those of ``eco/records/`` (slice and request partition: no cell changed;
top: 14 changes, 0.05%, equivalent, +17.1 ps at 1,000 ps), and the own
checks gave the figures of runs/056: hold cells 2,220, 352 and 5,479; SLVT
9.3%, 3.9% and 12.3%; utilization 52.5% and 55.4%; channels 11.964 to
11.994 um; flat timing of the base +21.4 ps setup and +19.6 ps hold at SS
and +7.2 ps hold at FF, of the revision +21.3, +19.6 and +7.2 ps, with
insertion 560.0 ps and register skew 56.6 ps at SS, and the clock split
met. The scan shift simulation passed on the final and the ECO netlist of
every level (12 chains and 12,864 flops in the slice, 7 and 4,745 in the
request partition, 63 and 63,122 at the top, the longest 1,072), and so did
the reset check; ``make handoff`` listed 66 views.

Verdicts
--------

=================  ===============================  ========  =======  =========  ============  ============
configuration      verdict                          setup SS  hold FF  power TT   IR            mutants
=================  ===============================  ========  =======  =========  ============  ============
``txg_slice``      OPEN (``mutants``)               +20.6 ps  +6.8 ps  72.98 mW   1.25%, 0.56%  25/30, 19/20
``txg_req``        PASS                             +73.4 ps  +5.1 ps  36.20 mW   0.54%, 0.38%  26/30, 20/20
``txg_top``        OPEN (``ir``, ``levels``)        +42.0 ps  +7.2 ps  349.9 mW   2.85%, 3.17%  27/30, 18/20
``txg_slice_eco``  OPEN (``mutants``)               +10.2 ps  +6.8 ps  74.63 mW   1.30%, 0.59%  25/30, 19/20
``txg_req_eco``    PASS                             +43.8 ps  +5.1 ps  36.97 mW   0.56%, 0.40%  26/30, 20/20
``txg_top_eco``    not ended at this commit
=================  ===============================  ========  =======  =========  ============  ============

The partitions' runs are timed at their own period (1,041.7 ps for the
base, 1,000 ps for the revision), with IR on VDD and VSS. The slice's
``mutants`` item failed under the pending row ``txg_slice*:mutants:all`` of
3c21c5b, with the five survivors of runs/055, and ``levels`` at each top
reads the slice's report, so it is open on the slice's verdict::

  OPEN  levels       1 of 2 items passed, 0 s
        fail txg_slice: build/signoff/txg_slice/report.json says OPEN [open: listed at the block's level]

The top's ``ir`` check, retried with the partitions' own runs present, fails
as its pending 'tool:' row describes: the partitions' current enters the
top's grid at one node each, and the worst node is u_slice1's centre::

  OPEN  ir           0 of 2 items passed, 5303 s
        fail drop/VDD: 2.852 % (at most 1.5), 20 mV at u_slice1 (546.876, 274.593) [open: tool: ...]
        fail drop/VSS: 3.1693 % (at most 1.5), 22.2 mV at u_slice1 (546.876, 274.209) [open: tool: ...]
  SIGNOFF OPEN txg_top (not signed off): 26 passed; open: ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The power check counts each slice at 72.98 mW and the request partition at
36.2 mW from their own runs. ``make measure-ir``, the stand-in, on the
base run's voltage maps::

  pass u_slice1 VSS: 104.3 mA over 16 straps and 368 via arrays, 1.607 mV (0.230%) on the strap at (422.568, 355.065)
  pass top cells VDD: 6.056 mV (0.865%) at trunk_pad_u_slice2_7
  pass top cells VSS: 4.897 mV (0.700%) at FILLER_349_2869
  ir split: PASS against 1.5% of 0.7 V

The top's DRC ran on 570 of the die's 2,850 windows, as before. Every
figure written with ``--record`` equals the one in ``runs/signoff.csv``
but the power figures: the partitions' moved with the bench of 08e5f60
(slice 72.9491 to 72.9761 mW, request 36.1979 to 36.1976 mW, and their
revisions alike), and the top's went from 21.72 mW, its own cells in
runs/056, to 349.89 mW with the partitions' runs counted. The file is
committed as the runs wrote it.

Banks run
---------

The slice's draw leaves five survivors (runs/055). One of them, mutant 30,
sets bit 7 of write-buffer entry 1's slot to 1 in the written decode of word
48 (``txg_slice_write.sv:188``). A bench built from the slice's mutated
netlist of this build's run, with a trace added to a copy of the RTL that
carries the same change, showed what it does: a line of slot 64 to 67
(local queue 1, ring indices 0 to 3) that leaves entry 1 also marks slot 192
to 195 (local queue 3) as written. In the parked-lines phase of the banks
run, slice 2 marks slots 192 and 194 while their reads are held. The run
then answered local queues 2 and 3 in ring order, and their packets went
out only once every line was in (slot 192 written again at 3,288 ns, read at
3,363 ns), so no stale line was sent. *Verification* had given the mutant's
effect as a lost mark.

The bench of bdd1eab sends each of those packets' first line last. On the
bench built from the mutated netlist, mutant 30 fails the banks run (beat 0
of the stream matches no queue's next packet, cycle 3,363), mutants 3, 16,
17 and 29 survive all twelve runs, mutants 21 and 23 are still caught, and
the netlist without a mutant passes all twelve runs.

The function groups of the slice and the request partition (lock, design,
bench, coverage, gatesim and mutants, 2 cores each) ran on bdd1eab beside
the top's base run, from 03:55. The request partition's pass (26 of 30 and
20 of 20, gatesim 24 of 24). The slice's bench, coverage and gatesim pass,
and its draw caught 26 of 30 and 19 of 20, so the check failed only on the
pending row, under which nothing failed any more::

  FAIL  mutants      2 of 3 items passed, 5202 s
        fail pending/all: nothing fails under the pending row txg_slice*:mutants:all: remove the row

The row was removed (cd7c26e), and the slice's ``lock`` and ``mutants`` on
cd7c26e (3 cores) pass: 26 of 30 (86.7%, one more proved equivalent by the
command) and 19 of 20 (95%). The top's function groups were started beside
them and stopped after 50 minutes, when the machine's memory in use reached
36 GB with the top's run at 16 GB of it. Only the banks run changed, and
only mutants that the banks run catches could be lost: in the top's draw
these are mutants 0 and 93. On a bench built from the top's mutated netlist
of the base run with the bench of bdd1eab, both are caught (0 by the
workload run, 93 by the banks run), and the netlist without a mutant passes
all twelve runs. The slice's ECO revision has the base's RTL and bench, and
its function groups were not run on bdd1eab.

Not run
-------

The slice's whole runs in either revision on the bench of bdd1eab, the
tops' function groups on that bench (the top's banks-caught mutants were
run by hand, as above), and ``make throughput``, whose draws do not use the
banks run.
