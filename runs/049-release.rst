Release runs of release 1.0
===========================

``signoff run --release`` (version 1.6d) on each of the six configurations,
in a clone of 85c6710 beside the project's other clones, with the build
folder of the ``make signoff`` of runs/047 (commit 89e7a45). Between the two
commits only documents, records, the Makefile's sign-off arrangement and the
text of the pending rows changed, so every run judged the layouts of
runs/047. A release run makes every check and allows nothing to be open: a
pending row counts as a failure. Its record check compares the main figures
with ``runs/signoff.csv`` instead of writing them.

Runs
----

=================  =====  =============  ==========================================
configuration      cores  time           verdict
=================  =====  =============  ==========================================
``txg_top``        14     07:34 - 09:04  SIGNOFF FAIL, on ``ir`` only (pending row)
``txg_slice``      5      09:33 - 10:35  SIGNOFF PASS
``txg_req``        3      09:33 - 10:35  SIGNOFF PASS
``txg_slice_eco``  5      09:33 - 10:42  SIGNOFF PASS
``txg_req_eco``    2      09:33 - 10:44  SIGNOFF PASS
``txg_top_eco``    14     10:43 - 12:18  SIGNOFF FAIL, on ``ir`` only (pending row)
=================  =====  =============  ==========================================

The top's runs went alone; the four partition runs went together. Every
figure equals that of the same configuration's earlier whole run (runs/047,
and runs/046 for the top's base), and every record check passed (20 items
at each partition, 21 at the top):

=================  =========  ========  ========  =======  ============  =============
configuration      setup SS   hold FF   power TT  IR       stream        mutants
=================  =========  ========  ========  =======  ============  =============
``txg_slice``      +10.2 ps   +9.2 ps   72.05 mW  1.30%    61.42 GB/s    27/30, 20/20
``txg_req``        +77.4 ps   +9.4 ps   35.77 mW  1.03%    61.42 GB/s    28/30, 20/20
``txg_top``        +54.3 ps   +8.5 ps   345.4 mW  3.13% *  61.42 GB/s    28/30, 18/20
``txg_slice_eco``  +1.9 ps    +8.8 ps   73.84 mW  1.35%    64 GB/s       27/30, 20/20
``txg_req_eco``    +66.9 ps   +9.4 ps   36.52 mW  1.07%    64 GB/s       28/30, 20/20
``txg_top_eco``    +57.2 ps   +8.5 ps   354.4 mW  3.21% *  64 GB/s       28/30, 18/20
=================  =========  ========  ========  =======  ============  =============

\* the sign-off check's figure at a partition's centre node, the pending
tool item; ``make measure-ir`` stands in (below).

The top's 960 MHz run
---------------------

This is the top's first whole run at the current limits, with the die-area
goal (274,450 um2 against at most 274,451.6 um2). Apart from ``ir``, all 29
checks passed; ``frozen``, ``antenna``, ``rebuilt`` and ``faults`` had
nothing to judge. Its end::

  FAIL  ir           0 of 2 items passed, 5203 s
        fail drop/VDD: 2.8159 % (at most 1.5), 19.7 mV at u_slice1 (546.876, 274.593) [open: tool: ...]
        fail drop/VSS: 3.1291 % (at most 1.5), 21.9 mV at u_slice1 (546.876, 274.209) [open: tool: ...]
  PASS  slack        45 of 45 items passed, 2147 s
  PASS  drc          3 of 3 items passed, 5069 s
        note: the deck ran on 570 of the die's 2850 windows; --seed draws others
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL txg_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Outside a release run the same items give SIGNOFF OPEN, since ``ir`` is on
the pending list with a 'tool:' reason. The ir item was tried again here and
reads as before in signoff 1.6d: each partition's whole current enters the
top's grid at one node at the partition's centre. The stand-in, run by hand
with the command line of ``make measure-ir`` and this run's voltage maps,
passed with the figures of runs/047::

  pass u_slice1 VSS: 102.9 mA over 16 straps and 368 via arrays, 1.587 mV (0.227%) on the strap at (422.568, 355.065)
  pass top cells VDD: 5.815 mV (0.831%) at trunk_u_slice2_1
  ir split: PASS against 1.5% of 0.7 V

The 1.0 GHz top run
-------------------

Apart from ``ir``, all 30 checks passed, ``frozen`` among them (logic,
pins, outline, placement, clock tree and ports kept, with only the round's
listed cells changed), and the goals held the period at 1.0 ns and the
stream at 64 GB/s. Its end::

  FAIL  ir           0 of 2 items passed, 4539 s
        fail drop/VDD: 2.8859 % (at most 1.5), 20.2 mV at u_slice1 (546.876, 274.593) [open: tool: ...]
        fail drop/VSS: 3.2069 % (at most 1.5), 22.4 mV at u_slice1 (546.876, 274.209) [open: tool: ...]
  PASS  slack        45 of 45 items passed, 4811 s
  PASS  drc          3 of 3 items passed, 4955 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL txg_top_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

The ir figures equal those of runs/047, and ``make measure-ir-eco`` there
stands in (0.232% and 0.865%).

Memory and disk
---------------

The top's base run alone left 8.7 GB of the machine's 47.6 GB available at
its lowest (08:32), so about 39 GB in use, and the revision's run 6.3 GB
(11:25), so about 41 GB. The four
partition runs together left 4.8 GB (10:16), so about 43 GB. The
arrangement of ``make signoff`` therefore stays as it is: the partitions'
ECO runs wait for the own checks, and each top run goes alone.

The four partition runs were first started at 09:08 and stopped at 09:29,
when the disk filled: every run failed with ``No space left on device``,
and their logs are kept outside the project. A top run's folder holds about
13 GB, 9.7 GB of it in the DRC windows, and earlier folders of earlier
sessions filled the rest. Those were deleted and the four runs started
again at 09:33. A ``make signoff`` needs about 45 GB of free disk; its
memory log now samples the free disk too.

Time of a whole ``make signoff``
--------------------------------

A top run took 90 to 95 minutes alone, and the four partition runs 71 minutes
together. With the step times of runs/047 for the layouts (17 minutes) and
the own checks (60 minutes, beside the partitions' base runs), a
``make signoff`` in its present arrangement comes to about five and a half
hours: 17 minutes of layouts, about 70 for the partitions' base runs and own
checks, about 70 for their ECO runs, and 90 for each top run. The two top
runs alone take three hours, and nothing fits beside them.

Partition views
---------------

The sign-off command's note on partition views (write each corner's view in
a session of its own, and from constraints without ``set_driving_cell``)
was checked against the flow: ``flow/views.tcl`` writes each corner in its
own session and strips the input drivers, and the top's slack check times
the partitions through those views. The placement stage also writes an
early LEF and Liberty of each partition, from a session with the slow
corner only; no target reads them.

What was not run
----------------

- ``make signoff`` as one command to its end (about five and a half hours).
- The DRC of the top's windows that the command does not sample (2,280 of
  2,850), at both revisions.
