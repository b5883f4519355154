The quiet-cycle count after the load, the top laid out again, and its sign-off
==============================================================================

The stock counted the cycles without a new read only while more than R
slots were in use, so a start-up wait whose load ended, because a packet
started before the load drained the slots in use, lasted until a later
load, the 352 slots or the 511-cycle bound. The count now runs whether the
load lasts or not (5c21e64), and the latency run ends with a trial of that
case (7787816). The top was laid out again on that RTL, and the sign-off
was run from a clean clone.

Test and mend
-------------

The latency run's last trial (*Verification*, section Testbench runs): over
a link that answers every read 20 cycles after it, in order, with 512
credits, a packet of R lines of slice 0 starts without load and waits for
its line R/2, which the link holds; a packet of R/2 + 4 lines of slice 1
takes the slots in use over R; the held line comes in the cycle after that
packet's last read; six one-line packets of slice 2 follow, one every 7
cycles. The next packet must start within 20 cycles of the later of the
held packet's last beat and 15 cycles after the last read.

The bench was built with the throughput script's Verilator build and run
with ``+test=latency``:

=========================  ==========  ============  ===========  ==========
RTL                        last read   held packet   next packet  result
                                       ends          starts
=========================  ==========  ============  ===========  ==========
c43c6b8, Q = 4             11,005      10,999        11,470       BENCH FAIL
5c21e64, Q = 4             11,005      10,999        11,025       BENCH PASS
c43c6b8, Q = 10, trial     868         843           1,333        BENCH FAIL
5c21e64, Q = 10, trial     868         843           888          BENCH PASS
=========================  ==========  ============  ===========  ==========

The latency run does not run whole at Q = 10 (an earlier trial asks for
more lines than a ring of 25 holds: "6 reads held, expected 54"), on either
RTL, so the Q = 10 rows come from a copy of the bench that runs only this
trial after the engine starts; that copy is not committed.

On 5c21e64 ``make test`` passed (88 tests) and ``make throughput`` (6 jobs,
8.7 minutes) gave 371 of 376 draws passing with the same 5 listed misses,
so ``tb/throughput_misses.csv`` stands unchanged.

Layout
------

``make signoff`` ran from a clean clone of 5c21e64, placed beside the
project's checkout so that each run's ``lock`` check compared the locked
limits, with an empty build folder, from 02:33. It rebuilt every level. The
partitions' layouts are those of runs/055 and 18acccd, and their ECO rounds
change no cell. The top's new layout:

- route: no overflow, no router violation; SS setup +33.0 ps, SS hold
  +20.6 ps, FF hold +7.9 ps against 1,000 ps after the routed extraction
  (the repair on the extracted routes took FF hold from -3.5 ps to
  +7.9 ps);
- 30,091 cells, 4,411 of them hold cells (5,479 in runs/057), SLVT 10.0%;
- ECO round for 1.0 GHz: no cell changed, the revision's layout equals the
  base, equivalence EQUIVALENT (mode strict), ``eco/records/txg_top.txt``.

Own checks, all pass: flat timing of the base +66.7 ps setup and +20.6 ps
hold at SS, +7.9 ps hold at FF, in func and shift mode; of the revision
+36.4 ps setup at 1.0 GHz with the same hold; insertion 569.6 ps and
register skew 60.4 ps at SS (402.1 and 45.9 ps at FF); the clock split
within every share (slices' trunks 290.9 to 315.2 of 320 ps, trees 254.3
to 257.7 of 265 ps, request 347.9 and 209.4 ps, 25.0 of 30 ps between
partitions); SLVT 9.3%, 3.9% and 10.0%; utilization 52.5% and 55.4%;
channels 11.964 to 11.994 um; hold cells 2,220, 352 and 4,411. The scan
shift simulation and the reset check pass on the final and ECO netlists of
every level (12 chains and 12,864 flops in the slice, 7 and 4,745 in the
request partition, 63 and 63,122 at the top, the longest 1,072), and
``make handoff`` listed 66 views.

Steps
-----

=================================  =============  ===================================
step                               time           result
=================================  =============  ===================================
partitions' layouts and views      02:33 - 02:42  built
``txg_slice``, 8 cores             02:42 - 04:11  SIGNOFF PASS, 28 checks
``txg_req``, 4 cores               02:42 - 04:42  SIGNOFF PASS, 28 checks
top layout, ECO rounds             02:42 - 02:56  built, every round equivalent
own checks, flat timing, hand-off  02:56 - 04:45  all pass, 66 views listed
``txg_slice_eco``, 7 cores         04:29 - 06:06  SIGNOFF PASS, 29 checks
``txg_req_eco``, 4 cores           04:29 - 06:28  SIGNOFF PASS, 29 checks
``txg_top``, 10 cores              04:51 - 08:25  SIGNOFF OPEN, on ``ir`` only
``make measure-ir``                08:39 - 08:40  PASS
``txg_top_eco``                    -              not run
``make measure-ir-eco``            -              not run
=================================  =============  ===================================

At the pace of this run (the own checks took 1 hour 49 minutes, against 1
hour in runs/057, while the bench builds and ``make throughput`` of the
section above ran beside them), the target's order would have ended its
six runs later than the time available. At 04:29 the target's shell was stopped,
with the own checks and the request partition's run left going, and the
remaining runs were started by hand with the target's own command line
(``env -u CORE_PERIOD_PS signoff run signoff/LEVEL.toml -j N --record --out
build/signoff/LEVEL``): the partitions' ECO runs at once, beside the own
checks, and the top's base run when the own checks had ended, beside them.
So ``make signoff`` did not run as one command to its end here. The
machine's memory in use (the target's sampler, which went on running)
peaked at 42,669 MB at 05:45, with both ECO runs of the partitions beside
the top's base run; a guard that would have stopped a partition's run below
2.5 GB available never acted. The top's base run took 3 hours 34 minutes on
10 cores. It ended at 08:25, too late for the revision's top run (about 2
to 3.5 hours) to end in the time available, so ``txg_top_eco`` and ``make
measure-ir-eco`` were not run on this layout.

Verdicts
--------

=================  =================  ========  =======  =========  ==============  ============
configuration      verdict            setup SS  hold FF  power TT   IR, VDD / VSS   mutants
=================  =================  ========  =======  =========  ==============  ============
``txg_slice``      PASS, 28 checks    +20.6 ps  +6.8 ps  72.98 mW   1.25% / 0.56%   26/30, 19/20
``txg_req``        PASS, 28 checks    +73.4 ps  +5.1 ps  36.20 mW   0.54% / 0.38%   26/30, 20/20
``txg_slice_eco``  PASS, 29 checks    +10.2 ps  +6.8 ps  74.63 mW   1.30% / 0.59%   26/30, 19/20
``txg_top``        OPEN (``ir``)      +78.7 ps  +7.9 ps  349.07 mW  2.85% / 3.17%   27/30, 18/20
``txg_req_eco``    PASS, 29 checks    +43.8 ps  +5.1 ps  36.97 mW   0.56% / 0.40%   26/30, 20/20
``txg_top_eco``    not run
=================  =================  ========  =======  =========  ==============  ============

The partitions' runs are timed at their own period (1,041.7 ps for the
base, 1,000 ps for the revision). Each ``lock`` check passed, and the
revisions' ``frozen`` check finds no change against the base. The slice's
coverage is 465 of 465 lines and 191 of 191 branches, the request
partition's 614 of 621 and 259 of 264; gatesim passes at both. The
survivors of the slice's draw are mutants 3, 16, 17 and 29 (and control
mutant 98), those of runs/057 on the bench of bdd1eab; the request
partition's are 4, 16, 18 and 26, as in runs/057.

The top's run passes 28 checks, ``levels`` among them (both partitions'
base runs say PASS). Its coverage is 1,405 of 1,412 lines (2 points left
out in the reset synchronizer's scan bypass), gatesim passes, no pin is
over the slew or load limits (worst 244.3 ps of 320 ps), and the DRC ran on
570 of the die's 2,850 windows. The survivors of its draw are mutants 4, 13
and 16 and control mutants 91 and 106, each listed in *Verification*. The
``ir`` check, retried, fails as its pending 'tool:' row describes, at
u_slice1's single node::

  OPEN  ir           0 of 2 items passed, 10001 s
        fail drop/VDD: 2.852 % (at most 1.5), 20 mV at u_slice1 (546.876, 274.593) [open: tool: ...]
        fail drop/VSS: 3.1693 % (at most 1.5), 22.2 mV at u_slice1 (546.876, 274.209) [open: tool: ...]
  SIGNOFF OPEN txg_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

``make measure-ir``, the stand-in, on the base run's voltage maps::

  pass u_slice1 VSS: 104.3 mA over 16 straps and 368 via arrays, 1.607 mV (0.230%) on the strap at (422.568, 355.065)
  pass top cells VDD: 5.377 mV (0.768%) at FILLER_350_2870
  pass top cells VSS: 4.635 mV (0.662%) at FILLER_352_2867
  ir split: PASS against 1.5% of 0.7 V

The power check counts each slice at 72.98 mW and the request partition at
36.20 mW from their own runs. ``runs/signoff.csv`` is committed as the runs
wrote it: the partitions' figures equal those of runs/057, and the top's
changed with its layout (setup 41.958 to 78.718 ps, hold 7.225 to
7.858 ps, power 349.89 to 349.072 mW, cell area 4,697.97 to 4,590.6 um2).
Its ``txg_top_eco`` rows are still those of runs/056, on the layout of
107790b.

Not run
-------

``txg_top_eco`` and ``make measure-ir-eco`` on this layout, and ``make
signoff`` as one command to its end. ``.ci/run`` is in the README.
