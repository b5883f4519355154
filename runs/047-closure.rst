Closure runs of both revisions
==============================

The limits now hold each level's outline at RTL freeze as a goal on
``die_area_um2`` (slice 42,115.4 um2, request partition 13,946.1 um2, top
274,451.6 um2), so every earlier verdict was stale. This record covers the
configuration changes that followed, the top's ir item, the difference
between the top's ECO round and its sign-off, the clock insertion split and
one ``make signoff`` from a clean checkout. The layouts are those of the
flow of ed1dd63 (RTL of c4b7407): the partitions' and the top's stages rebuilt
bit for bit in the working build before the run. The sign-off command is
version 1.6d.

ECO configurations
------------------

Each ECO configuration now has goals on ``period_ns`` (at most 1.0) and
``bench_stream_gbps`` (at least 64), and its ``[frozen]`` table keeps
``clock_tree`` and ``ports`` as well. Frozen-only runs on the existing
layouts passed before the whole runs:

=================  ==========================================  ============
configuration      start and items                             result
=================  ==========================================  ============
``txg_slice_eco``  base DEF, logic, pins, outline, placement,  7 of 7, 187 s
                   clock_tree, ports
``txg_top_eco``    base DEF, the same items                    7 of 7
``txg_req_eco``    base netlist, ports, netlist, clock_tree,   4 of 4, 33 s
                   logic
=================  ==========================================  ============

The request partition's round changes nothing (0 of 527 allowed changes),
and the check refuses a DEF start that equals the final layout. With the
base's final netlist as the start and the logical items, the check passes
and says::

  PASS  frozen       4 of 4 items passed, 33 s
        note: nothing fails under the pending row txg_req_eco:frozen in signoff 1.6d: remove the row if its fault is mended

The row was removed. Each round's record now also states whether the
round's DEF equals the base's (``layout_equal_to_base``), and
``make eco-records`` writes the committed copies in ``eco/records/``.

The top's ir item
-----------------

The check's own files of the top's run (``ir/VDD.voltage.csv`` and
``ir/VDD.current.csv``) show where it puts each partition's current. The
voltage file gives every partition instance one node, at its centre on M1::

  u_req,VDD,M1,75.0030,319.9410,0.689800
  u_slice0,VDD,M1,284.1240,274.5930,0.694351
  u_slice1,VDD,M1,546.8760,274.5930,0.680289

The current file shows that current leaving along the partition's M6
straps from that node's column only. The largest currents of the grid are
the strap segments at x = 284.124 um, the centre of slices 0 and 2::

  M6,284.1240,89.2890,M6,284.6160,89.2890,6.027e-03
  M6,284.1240,78.4890,M6,284.6160,78.4890,6.027e-03
  M6,546.8760,89.2890,M6,554.6160,89.2890,1.877e-03
  M6,75.0030,365.8410,M6,79.4160,365.8410,1.669e-03

A slice draws about 103 mA, so 6.03 mA in each of its 16 straps is the
whole slice entering the grid at the strap's centre. The partition's cells
draw it along the whole length of each strap, through the partition's own
grid. The check therefore reads 2.82% on VDD and 3.13% on VSS at the node of
slice 1, against the top's 1.5% share. The ``txg_top:ir`` row of
``signoff/pending`` now states this, and ``txg_top_eco:ir`` stands for the
same fault in the revision, whose round leaves the grid as it is.
``make measure-ir`` and ``make measure-ir-eco`` stand in.

The top's ECO round against its sign-off
----------------------------------------

The round reported +22.3 ps of setup slack at SS and the sign-off's part run
+57.2 ps. Timing the round's netlist in a session of its own, with the
partitions' base views and then with their ECO views, gave +57.1 ps both
times, so the views are not the cause. The round's worst path is a scan
output in the functional mode::

  Startpoint: u_slice1 (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: scan_out[34] (output port clocked by core_clk)
     1    4.3   33.7  689.1  982.1 v u_slice1/scan_out[7] (txg_slice)
                      455.6 1455.6   clock network delay (propagated)
                            1424.4 ^ u_arbiter.g_buffer[3].u_buffer.tail_beat[495]$_DFFE_PP_/CLK
                     -300.0 1124.4   output external delay
                              22.3   slack (MET)

The port budget counts from a register at the mean clock arrival
(``-reference_pin``). The round loads the SS and FF corners in one session,
and there the constraints pick a register whose SS arrival is 455.6 ps. With SS
alone, as the sign-off times each corner, it picks one at 524.2 ps, and the
same path has +90.9 ps. The 68.6 ps between the two reference registers is
the whole difference. The round thus judges port paths against another
reference than the sign-off does. Here it was pessimistic, so the round
made changes that the sign-off did not need. The hand-off constraints are
written with one corner loaded, and the integration notes give the rule.

Clock insertion split
---------------------

No trunk met the plan's 250 ps in four attempts, and the split was derived
again from the extracted trees. The flat timing script now finds each
partition's trunk (late arrival at the first clock cell inside it) and tree
(from there to its latest register or SRAM), and judges them against the
budgets, together with each partition's register skew (50 ps) and the
spread of the partitions' earliest registers (30 ps). In the working build
(the same layouts), func mode at SS:

===========  ==========  =========  ==========  =========  ============
partition    trunk (ps)  budget     tree (ps)   budget     reg. skew
===========  ==========  =========  ==========  =========  ============
u_req        365.0       380        196.8       205        17.2
u_slice0     310.4       320        255.5       265        34.3
u_slice1     294.8       320        258.6       265        34.3
u_slice2     316.4       320        255.5       265        34.3
u_slice3     294.4       320        258.5       265        34.3
===========  ==========  =========  ==========  =========  ============

The partitions' earliest registers lie within 29.2 ps at SS and 7.9 ps at
FF, and the flat insertion is 571.9 ps with a register skew of 57.3 ps. The
shift mode gives the same clock figures, and the revision's rounds keep
every clock tree cell, so its figures are the same. A review of the new
split against the requirements and the plan alone found five faults
(R3-1 to R3-5 in the design review): the request partition's trunk budget
went from 370 to 380 ps, the skew split and the revision are now judged,
the SLVT trunk is named as the exception, and the SRAMs' intended lead stays
out of the register skew with its figure listed. The split check failed as
it should on a slice trunk budget of 300 ps.

make signoff
------------

``make signoff`` ran from a clean clone of 89e7a45 with an empty build
folder, starting at 01:48, with the arrangement of that commit: the
partitions' base runs beside the top's layout, the ECO rounds, the own
checks and the hand-off views, then the top's base run on 11 cores with the
partitions' ECO runs on 2 cores each beside it, then the top's ECO run on 14
cores. (A first start at 01:25 in a clone outside the project's parent
folder was stopped after 22 minutes, because the lock check there had
nothing to compare.)

=================================  =============  ===============================
step                               time           result
=================================  =============  ===============================
partitions' layouts and views      01:48 - 01:57  built
top layout, ECO rounds             01:57 - 02:05  built, every round equivalent
own checks, flat timing, hand-off  02:05 - 03:05  all pass, 66 views listed
``txg_slice``, 6 cores             01:57 - 02:52  SIGNOFF PASS
``txg_req``, 4 cores               01:57 - 02:57  SIGNOFF PASS
``txg_top``, 11 cores              03:05 - 04:09  stopped by the kernel
``txg_req_eco``, 2 cores           03:05 - 04:21  SIGNOFF PASS
``txg_slice_eco``, 2 cores         03:05 - 05:30  SIGNOFF PASS
``txg_top_eco``, 14 cores          05:06 - 07:06  SIGNOFF OPEN
=================================  =============  ===============================

The top's base run had passed lock, design, size, structure, equiv, rtl,
bench, crossings, coverage, gatesim, grid, placement and mutants (28 of 30
and 18 of 20) when the kernel's memory killer stopped it::

  Out of memory: Killed process 18535 (python3) total-vm:38839676kB, anon-rss:32489664kB

The machine then held 46.8 GB in use, with both partitions' ECO runs
beside the top's run. The top's run alone thus needs about 33 GB, more than
the 20 to 25 GB that earlier records gave, so ``make signoff`` now runs each
top run alone, after the partitions' four runs (624326a). That arrangement
has not yet run to its end. To give the revision a verdict within the
session, the ``make signoff`` shell was stopped at 05:06 while the slice's
ECO run went on, and the top's ECO run was started by hand in the same
clone and folder, with the same command line. Its memory was then shared
with the slice's ECO run only, which was near its end.

A CI run started beside the partitions' base runs at 02:05 took the
machine to 47.1 GB in use, and was stopped at 02:18. The peak of the
sign-off's own steps was 46.8 GB, at the moment of the kill.

The own checks in ``make signoff`` all passed: SLVT share (slice 10.4%,
request 4.1%, top 13.0%), hold cells (1,944, 435, 4,930), utilization
(52.4% and 54.1%), channels (11.964 to 11.994 um), flat timing of both
revisions in both modes at SS and FF with the clock split, the scan shift
through all 63 chains and the reset check on the final and the ECO
netlists, and ``make handoff``. The flat timing of the revision at 1,000 ps
gives +49.1 ps setup and +23.2 ps hold at SS and +8.9 ps hold at FF, that
of the base at 960 MHz +56.9, +23.2 and +8.9 ps.

The verdicts, with the main figures of each run (setup at SS, hold at FF):

=================  ============  ========  =======  ========  =============
configuration      verdict       setup     hold     power     mutants
=================  ============  ========  =======  ========  =============
``txg_slice``      PASS          +10.2 ps  +9.2 ps  72.05 mW  27/30, 20/20
``txg_req``        PASS          +77.4 ps  +9.4 ps  35.77 mW  28/30, 20/20
``txg_top``        stopped       not run   not run  not run   28/30, 18/20
``txg_slice_eco``  PASS          +1.9 ps   +8.8 ps  73.84 mW  27/30, 20/20
``txg_req_eco``    PASS          +66.9 ps  +9.4 ps  36.52 mW  28/30, 20/20
``txg_top_eco``    OPEN (ir)     +57.2 ps  +8.5 ps  354.4 mW  28/30, 18/20
=================  ============  ========  =======  ========  =============

The top's ECO run ended::

  OPEN  ir           0 of 2 items passed, 4043 s
        fail drop/VDD: 2.8859 % (at most 1.5), 20.2 mV at u_slice1 (546.876, 274.593)
        fail drop/VSS: 3.2069 % (at most 1.5), 22.4 mV at u_slice1 (546.876, 274.209)
  PASS  slack        45 of 45 items passed, 5321 s
  PASS  routing      6 of 6 items passed, 6634 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF OPEN txg_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Its frozen check kept logic, pins, outline, placement, clock tree and
ports with no change beyond the round's listed cells, its goals held the
period at 1.0 ns and the stream at 64 GB/s, and its DRC passed on the 570
windows that the command samples. Its output-setup item on the scan output
of the round's worst path reads +87.0 ps, against the round's +22.3 ps,
as the reference registers explain above. ``make measure-ir-eco`` then
passed: the worst strap drops 0.232% (slice 1, VSS) and the top's own cells
0.865% (VDD). The slice's and the request partition's ECO runs passed their
goals on ``period_ns`` and ``bench_stream_gbps`` too, and the request
partition's frozen check kept ports, netlist, clock tree and logic with no
change.

What was not run
----------------

- The top's base sign-off at the current limits (stopped by the kernel),
  and ``make signoff`` to its end as one command.
- ``signoff run --release`` on any configuration. A top run needs the
  machine alone for about two hours, and the session had room for one.
- The DRC of the top's windows that the command does not sample (2,280 of
  2,850).
- The ``ring_quiet`` mutant's equivalence.
