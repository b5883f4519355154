Start-up wait, gate-level bench race, slew and 1.0 GHz setup at the top
=======================================================================

Four faults were open on 75b17b8: the top's start-up wait could end long
before its reserve was built (random-source draws at Q = 10 idled), the
gate-level runs of the top's synthesized netlist failed every test in both
revisions, four pins of the top's base were over the 320 ps slew limit,
and the top's 1.0 GHz revision missed setup by 0.6 ps. This record covers
the mends (adb6acd, 107790b, 08e5f60, 161bfb4, 5dc9e0c), the one new layout
of the top, and the runs made on it. Times are those of this machine, with
the partitions' and the top's layouts built side by side with other work.

Start-up wait
-------------

The wait ended on the first of 352 slots in use, every read line arrived,
15 cycles without a new read counted over the whole load, or 511 cycles.
With every queue loaded the reads pause for a few cycles while the first
descriptors come in, so the count of 15 was reached within about 30 cycles
of the start of the load, with 41 to 71 slots in use. From then on the
stream ran at the reads' pace with a lag near where the wait left it. Now
every new read restarts the count, and the arrived-lines condition is gone,
since it could end the wait at any lag after a short pause of the reads.

``python3 scripts/throughput.py`` on adb6acd:

==============================  =================  ==================
bench                           draws passing      listed misses
==============================  =================  ==================
5cbc733's bench (6 jobs, 5.2    368 of 376         8: 6 busy and 2
minutes)                                           one-line, at Q = 4
08e5f60's bench (3 jobs, 8.4    371 of 376         5: 4 busy and 1
minutes)                                           one-line, at Q = 4
==============================  =================  ==================

Seed 44 at Q = 10 on the random link (3 idle cycles before) and the one-line
draws at Q = 10, seeds 1 and 2 (9,998 beats before, now 9,999 and 10,000),
left the list with the RTL mend. All 256 random-source and 64 least-loaded
draws run without an idle cycle in their windows on both benches. With the
APB drive of 08e5f60 the register accesses move in time, and which busy and
one-line draws at Q = 4 miss changes; the busy and one-line kinds at Q = 4
were run again against the new list and pass with their 5 listed misses
(3.2 minutes). The new 2-queue busy miss, seed 4, has the signature of the
listed one-cycle gap (one idle cycle after a 13-cycle wait) and was not
traced.

Gate-level race in the bench
----------------------------

The APB master drove its signals with ``<=`` from a task at the apb_clk
edge, which the simulator runs as blocking writes. In 75b17b8's synthesized
top, the APB side's state register (plain apb_clk) took ``apb_psel`` at the
edge at which the task raised it and left IDLE, while ``request_address``
and ``request_write``, behind a clock gate whose enable had settled in the
low phase, never loaded, so every access went to the address and direction
of the one before. A copy of the bench with probes on that netlist showed
the state leaving IDLE at 228.370 ns, the edge at which ``apb_psel`` rose,
and ``response_data`` capturing 0 at 242.515 ns, and the STATUS read of the
latency run returning 0. The netlist of adb6acd passed with the old bench
(24 of 24 gatesim items, on the synthesized and on an earlier final
netlist), since its events fell the other way.

The master now drives 0.5 ns after the edge and samples at the edge. With
the new bench, 75b17b8's netlist passes the latency, apb_reset, retry,
workload, engine and resets runs from seed 1, all of which failed before.
The top's RTL bench passes (16 of 16 items, 865 s).

Layouts
-------

The partitions' sources did not change. Their layouts were rebuilt by the
flow and their ECO records are unchanged from runs/055 (no cell changed by
either round).

The top's route stage now frees every held test input around its
repair_design, as the ECO round did; test_mode's cone had had no slews.
On the first layout of the new RTL the worst path at 1,000 ps was then
scan_out[22] at +2.5 ps: u_slice0's scan outputs leave its south edge, their
ports stand straight below across u_slice2, and the buffers that repair put
on the straight path were legalized into the west channel, so the net ran
about 360 um round u_slice2. The ECO round could not move it. The nets at
u_slice0's scan outputs are now kept from repair from placement on and
cross u_slice2 on M7.

======================================  ========  =======  =================
layout (extracted, 1,000 ps)            SS setup  FF hold  ECO round
======================================  ========  =======  =================
top on adb6acd with the route fix       +2.5 ps   +7.6 ps  +2.5 ps, 2 changes
the same, u_slice0's scan outputs       +8.9 ps   +7.2 ps  +13.0 ps, 8
unbuffered (107790b)                                       changes
107790b with the round's margin at 25   +8.9 ps   +7.2 ps  +17.1 ps, 14
ps (5dc9e0c)                                               changes (0.05%)
======================================  ========  =======  =================

An intermediate layout, with repair kept off those nets only from
repair_design at placement, reached +14.4 ps (ECO +14.4 ps, 6 changes), but
its timing-driven placement had already buffered some of them.

With the round's margin of 10 ps, ``make measure-flat-eco`` failed at
-1.0 ps on the input path from ``tx_tready`` to ``u_tx_out.skid_select``,
which carries hold buffers, while the round's own timing read +13.0 ps. At
25 ps the round sized 11 cells, swapped 2 and buffered 1, and the flat
timing of the revision reads +21.3 ps.

With both holds lifted, the base's worst slew in the flow's timer is
268.1 ps (hold13451/Y) against 320. The top holds 5,479 hold buffers of its
30,591 cells (``make measure``).

Flat timing (``make measure-flat``, ``make measure-flat-eco``), every item
passing:

=======================  ====================  ====================
figure                   base, 960 MHz         revision, 1.0 GHz
=======================  ====================  ====================
func SS setup, hold      +21.4, +19.6 ps       +21.3, +19.6 ps
func FF hold             +7.2 ps               +7.2 ps
shift FF hold            +7.2 ps               +7.2 ps
insertion, skew at SS    560.0, 56.6 ps        560.0, 56.6 ps
split between            21.2 of 30 ps         21.2 of 30 ps
partitions, SS
=======================  ====================  ====================

Sign-off runs
-------------

``txg_top`` (base) on the layout of 107790b with the bench of 5cbc733
(signoff 1.6d, 12 cores, --record, 17:07 to 19:02): SIGNOFF FAIL on
``levels`` only, since no run of the partitions had judged their GDS in
this build; 28 checks pass, ``gatesim`` (24 of 24), ``electrical`` (13 of
13) among them. Setup +41.96 ps at SS and hold +7.23 ps at FF at 960 MHz.
The partitions' power comes from their own runs, which this build did not
hold, so the power figure (21.72 mW) is the top's own cells alone, and
``ir`` passed with no current drawn by the partitions. The command reported
that nothing fails under the pending row ``txg_top:ir``; the row stays,
since its fault, the partitions' current placed at one node each, was not
exercised.

``txg_top_eco`` on the round of 5dc9e0c with the bench of 08e5f60 (14
cores, --record, 19:03 to 21:05): SIGNOFF FAIL on ``levels`` only, for the
same reason; 29 checks pass, ``gatesim`` (24 of 24), ``slack`` (45 of 45)
and ``electrical`` among them. Setup +42.11 ps at SS at 1.0 GHz (worst at
``u_arbiter.mux_select[0]``), hold +7.23 ps at FF. Mutants 26 of 30 and 18
of 20. ``ir`` passed and the power figure (22.62 mW) is the top's own cells,
as in the base run.

The partitions' function groups (lock, design, bench, coverage, mutants,
gatesim) with the bench of 08e5f60, 2 cores each, side by side with the top's
runs: ``txg_req`` passes all six (26 of 30 and 20 of 20 mutants, 24 of 24
gatesim items); ``txg_slice`` passes five and is open on ``mutants``, 25 of
30 with the same five survivors as runs/055 (19 of 20 in control logic), the
pending row's item.

``.ci/run`` on a clean clone of 4b54f54 with an empty HOME passed in 31
minutes (15 cores, nothing else running): unit tests (88), bench-check of
the three levels, make throughput (PASS with 5 listed misses), synthesis,
the slice's placement, floorplan and placed-equivalence checks, and the
early runs.

Not run: the partitions' whole runs in either revision on this build, the
scan shift simulation, the reset check, the hand-off views, ``make
measure-ir``, and ``make signoff`` as one command from a clean checkout.
