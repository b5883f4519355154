Layouts and sign-off of the start flag
======================================

Every level was laid out again for the start flag of runs/051, and the three
top layouts on the way each showed a fault that the next commit mends. The
last layouts, at 18acccd, were signed off at 960 MHz and at 1.0 GHz with
signoff 1.6d and ``--record``. The stages were started by hand, in the order
below, on this machine's 15 cores and 48 GB; this is not ``make signoff`` from
a clean checkout.

Top layouts
-----------

The partitions take about 5 minutes each to their views, and the top about 5
more to route. Slacks are those of the flow's routed and extracted timing at
the build period of 1,000 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - commit
     - SS setup
     - worst path and what followed
   * - f0cb5e4
     - -36.5 ps
     - ``u_slice0/scan_out[11]`` to ``scan_out[26]``: the slice's view gives
       636 to 705 ps from its clock pin to that pin, and the top's five
       buffers to the south edge 157 ps. The ECO round found nothing to size
       there, so the slice's scan outputs got 40% of the period at the top
       (bccc487).
   * - ba723b5
     - -69.2 ps
     - ``u_slice0/tx_tvalid`` through slice 1's feedthrough to
       ``u_arbiter.incomplete_ok[2]``, and -35.0 ps into ``mux_select``: the
       flag came from the arbiter's next-state logic and loaded its nets.
       The flag now comes from the arbiter's registers (0e5700a). This layout
       was the first that the partitions' new views reached: before ba723b5
       the top's placement, tree and routing counted as up to date when a
       partition's views changed and its abstract did not.
   * - 0e5700a
     - -0.4 ps
     - ``u_slice0/scan_out[10]`` to ``scan_out[25]``, also after the ECO
       round. Each chain now ends on the flop nearest its scan output
       (18acccd), which takes the slice's worst scan output to 533 to 627 ps.
   * - 18acccd
     - +45.8 ps
     - FF hold +10.5 ps. The slice routes at +13.3 ps and the request
       partition at +38.9 ps. The ECO rounds change no cell of the
       partitions and 4 cells of the top.

Sign-off runs
-------------

=====================  =====  =============  ==========================================
configuration          cores  time           verdict
=====================  =====  =============  ==========================================
``txg_slice``          7      10:41 - 11:26  FAIL, on ``mutants`` only
``txg_req``            3      10:41 - 11:38  PASS
``txg_req_eco``        3      10:46 - 11:42  PASS
``txg_slice_eco``      3      10:49 - 12:22  FAIL, on ``mutants`` and ``frozen``
``txg_top``            13     12:26 - 13:56  FAIL on ``levels``, OPEN on ``ir``
``txg_top_eco``        14     13:56 - 15:25  FAIL on ``levels``, OPEN on ``ir``
=====================  =====  =============  ==========================================

The four partition runs went side by side, beside the top's layout and
its ECO round, with at most 33.6 GB in use. The own checks (``make
signoff-own``) ran beside the slice's revision, and the top's base run
started beside their last steps.

The top's base run passed 27 checks: setup +84.1 ps and hold +10.0 ps at
960 MHz through the partitions' views, 345.8 mW, mutants 27 of 30 and 18 of
20, DRC on 570 of 2,850 windows. ``levels`` failed because it reads the
slice's whole run, which failed on the mutant bar before the row in
``signoff/pending`` was added. ``ir`` reads 2.81% on VDD and 3.12% on VSS at
slice 1's centre node, as in release 1.0, and stays the tool item that it
was; ``make measure-ir`` gives 0.226% under the partitions and 0.731% at the
top's own cells.

The top's revision run passed 28 checks: setup +63.3 ps and hold +10.1 ps at
1.0 GHz, 352.2 mW, mutants 28 of 30 and 18 of 20, its frozen check on the
round's 4 changes. ``levels`` failed on the slice revision's run, and
``ir`` reads 2.87% and 3.19% at slice 1's node; ``make measure-ir-eco``
gives 0.231% and 0.760%.

``frozen`` of ``txg_slice_eco`` ended in an error, "frozen.start is the final
layout itself": the slice's round changed nothing, so its DEF equals the
base's. Its configuration now starts from the base netlist, as the request
partition's does (8937fa5), and ``signoff run --only frozen`` passes with it
(4 of 4 items). No whole run has used it yet.

Figures of the partitions at 960 MHz (revision at 1.0 GHz in brackets), from
the runs' ``report.json``:

==================  =====================  =====================
figure              ``txg_slice``          ``txg_req``
==================  =====================  =====================
setup slack         +20.6 ps (+10.2 ps)    +84.0 ps (+48.6 ps)
hold slack          +6.8 ps (+6.8 ps)      +11.0 ps (+11.0 ps)
static IR drop      1.16% (1.20%)          0.65% (0.68%)
power, TT           71.88 mW (73.38 mW)    35.62 mW (36.36 mW)
utilization         52.5%                  54.1%
mutants, all        25 of 30 (25 of 30)    27 of 30 (28 of 30)
mutants, control    19 of 20 (20 of 20)    20 of 20 (20 of 20)
==================  =====================  =====================

Mutants
-------

The slice's draw caught 25 of 30, one below the bar, in both revisions. Of
the survivors, ``past_complete`` stuck at 1 and ``offered[3]`` stuck at 0 in
the any-class pick change only which of a slice's queues goes next;
``packets_ahead[3]`` stuck at 0 is proved equivalent by ``make
prove-mutants``, which passed every proof on this RTL (formal/framer_ahead
among them, 9 minutes in all); ``after_found[339]`` and ``after_valid[162]`` inverted
change which packet of the slice goes next. Before the start flag the
default workload run caught ``after_valid[162]`` and the control survivor
``!beat_valid`` stuck at 0 through idle cycles; it no longer idles on them.

Each survivor was rebuilt by hand in a copy of the RTL and run on the
workload draws. On the fixed in-order link at Q = 4, seed 6, where the design
keeps full rate, ``after_valid[162]`` gives 8 idle cycles and ``!beat_valid``
4; the other survivors give none there or on seeds 3, 4 and 7, nor on
random draws 1 to 3 (1 to 8 for ``past_complete`` and ``offered[3]``). A second phase of the workload run with the streams of
seed 6 was tried in a copy of the bench, but the design itself idled 5
cycles in it, so it was not kept. The miss stands in ``signoff/pending``.

Own checks
----------

``make signoff-own`` on these layouts: SLVT 9.3%, 2.8% and 10.7% (top round
10.65%); utilization 52.5% and 54.1%; channels 11.964 to 11.994 um; flat
timing of the base at 960 MHz, func SS setup +79.0 ps and hold +26.1 ps, FF
hold +10.5 ps, insertion 563.2 ps and register skew 61.0 ps at SS; of the
revision at 1.0 GHz, func SS setup +39.1 ps, FF hold +10.5 ps. Every split
of the clock into trunk and tree is within its budget in both modes.

What was not run
----------------

``make measure-holds``, the SRAM clock spread of R3-3, and ``make signoff``
as one command from a clean checkout.
