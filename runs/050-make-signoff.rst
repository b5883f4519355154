make signoff as one command
===========================

``make signoff`` ran as one command from a clean clone of f60d968 beside
the project's other clones, with a build folder that was empty at the start
and 83 GB of free disk, started at 13:06 with nothing else running on the
machine. Since the release (0333055) only the README and the release notes
changed, so the run rebuilt release 1.0. The signoff 1.6d command ran with
``--record``, the Makefile's default.

Steps
-----

The arrangement is that of the Makefile since 016c9f1: the partitions'
layouts, then their base runs beside the top's layout, the ECO rounds and
the own checks, then the partitions' ECO runs together, then the two top
runs one after the other, each alone on 14 cores. The times are those of
the build folder's files and of the sign-off logs.

=================================  =============  ===================================
step                               time           result
=================================  =============  ===================================
partitions' layouts and views      13:06 - 13:10  built
``txg_slice``, 8 cores             13:10 - 13:56  SIGNOFF PASS
``txg_req``, 4 cores               13:10 - 14:08  SIGNOFF PASS
top layout                         13:10 - 13:37  built
ECO rounds of the three levels     13:37 - 14:03  built, every round equivalent
own checks, flat timing, hand-off  14:03 - 14:15  all pass, 66 views listed
``txg_slice_eco``, 9 cores         14:15 - 15:08  SIGNOFF PASS
``txg_req_eco``, 5 cores           14:15 - 15:03  SIGNOFF PASS
``txg_top``, 14 cores              15:08 - 17:03  SIGNOFF OPEN, on ``ir`` only
``make measure-ir``                17:03 - 17:04  PASS
``txg_top_eco``, 14 cores          17:04 - 19:04  SIGNOFF OPEN, on ``ir`` only
``make measure-ir-eco``            19:04 - 19:05  PASS
=================================  =============  ===================================

The whole target took 359 minutes (5 h 59 min by ``/usr/bin/time``), and
its exit status was 0. Its sampler (``build/signoff/memory.log``, every
30 s) gave a peak of 43,387 MB in use at 18:10, inside the top's ECO run
alone (the base's run peaked at 37,917 MB), and the free disk fell from
83 GB to 39 GB. The largest resident set of one process was 39.4 GB (``/usr/bin/time``).

This misses the goal of about five hours. The two top runs took 3 h 56 min
of it, back to back, and each is a chain of dependent items that ends with
power, ir and routing; they cannot run beside each other or beside the
partitions' runs within 48 GB, since a top run alone reaches 38 to 43 GB.

The top's runs took longer than in runs/049: the base's ``ir`` item ended
after 6,616 s here against 5,203 s in its release run, and its ``drc`` after
5,856 s against 5,069 s, on the same 14 cores with the machine otherwise
idle. The cause was not looked into.

The same layouts
----------------

Every level was built again from the sources, and the hand-off manifest
(``build/handoff/MANIFEST.txt``, 66 views) was compared with that of the
build of runs/047 and runs/049. All 66 sizes are equal, and all checksums
but the six GDS files'. Only the request partition's GDS was compared byte
by byte: 1,206 bytes of its 38 MB differ, and the 30 looked at all lie in
the date fields of the library and structure headers. The other GDS files
were not compared that way. With the netlists, SPEF and Liberty views of
every level equal, the layouts are taken to be those of runs/047.
runs/047 gives 68 views, but its manifest, like this one, holds 66 views
and two header lines; the figure there is corrected to 66.

Verdicts
--------

Every figure that the sign-off command wrote with ``--record`` equals the
one in ``runs/signoff.csv``, so the file is unchanged by this run.

=================  =================  ========  =======  ========  ============  ============
configuration      verdict            setup SS  hold FF  power TT  IR            mutants
=================  =================  ========  =======  ========  ============  ============
``txg_slice``      PASS               +10.2 ps  +9.2 ps  72.05 mW  pass          27/30, 20/20
``txg_req``        PASS               +77.4 ps  +9.4 ps  35.77 mW  pass          28/30, 20/20
``txg_top``        OPEN (``ir``)      +54.3 ps  +8.5 ps  345.4 mW  2.82%, 3.13%  28/30, 18/20
``txg_slice_eco``  PASS               +1.9 ps   +8.8 ps  73.84 mW  pass          27/30, 20/20
``txg_req_eco``    PASS               +66.9 ps  +9.4 ps  36.52 mW  pass          28/30, 20/20
``txg_top_eco``    OPEN (``ir``)      +57.2 ps  +8.5 ps  354.4 mW  2.89%, 3.21%  28/30, 18/20
=================  =================  ========  =======  ========  ============  ============

This is the top base's first run at the current limits outside
``--release``: 28 checks passed and ``ir`` is open on its pending 'tool:'
row, as runs/049 foresaw. Its end::

  OPEN  ir           0 of 2 items passed, 6616 s
        fail drop/VDD: 2.8159 % (at most 1.5), 19.7 mV at u_slice1 (546.876, 274.593) [open: tool: ...]
        fail drop/VSS: 3.1291 % (at most 1.5), 21.9 mV at u_slice1 (546.876, 274.209) [open: tool: ...]
  PASS  drc          3 of 3 items passed, 5856 s
        note: the deck ran on 570 of the die's 2850 windows; --seed draws others
  SIGNOFF OPEN txg_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The revision's top ended the same way, with all 29 other checks passed,
``frozen`` among them::

  OPEN  ir           0 of 2 items passed, 6689 s
        fail drop/VDD: 2.8859 % (at most 1.5), 20.2 mV at u_slice1 (546.876, 274.593) [open: tool: ...]
        fail drop/VSS: 3.2069 % (at most 1.5), 22.4 mV at u_slice1 (546.876, 274.209) [open: tool: ...]
  SIGNOFF OPEN txg_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Own checks
----------

The own checks gave the figures of runs/047: SLVT share 10.4%, 4.1% and
13.0%; hold cells 1,944, 435 and 4,930; utilization 52.4% and 54.1%;
channels 11.964 to 11.994 um; flat timing of the base at 960 MHz +56.9 ps
setup and +23.2 ps hold at SS and +8.9 ps hold at FF, of the revision at
1,000 ps +49.1, +23.2 and +8.9 ps, with insertion 571.9 ps and register skew
57.3 ps at SS in both modes and the clock split met; the scan shift of
every chain and the reset check on the final and ECO netlists; and
``make handoff``. The top grid's stand-in, ``make measure-ir``, on the
base run's voltage maps::

  pass u_slice1 VSS: 102.9 mA over 16 straps and 368 via arrays, 1.587 mV (0.227%) on the strap at (422.568, 355.065)
  pass top cells VDD: 5.815 mV (0.831%) at trunk_u_slice2_1
  ir split: PASS against 1.5% of 0.7 V

``make measure-ir-eco`` on the revision's maps::

  pass u_slice3 VSS: 105.5 mA over 16 straps and 368 via arrays, 1.626 mV (0.232%) on the strap at (422.568, 175.161)
  pass top cells VDD: 6.054 mV (0.865%) at trunk_u_slice2_1
  ir split: PASS against 1.5% of 0.7 V
