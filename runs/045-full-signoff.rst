Sign-off of the rebuilt levels
==============================

Whole runs of the sign-off command on the layouts rebuilt from an empty
build folder: the partitions with the flow of 5049732 (bit for bit those of
runs/042 and runs/043) and the top with the flow of ed1dd63 (runs/044). The
base runs are at 960 MHz and the ECO runs at 1.0 GHz, each on 4 cores or
fewer, with ``--record``.

Results
-------

================  ==========  ==========  ========  =======  ===========
run               verdict     setup SS    hold FF   IR drop  mutants
================  ==========  ==========  ========  =======  ===========
txg_slice         PASS        +10.2 ps    +9.2 ps   1.30%    87%, 95%
txg_req           PASS        +77.4 ps    +9.4 ps   1.03%    90%, 100%
txg_top           none        +54.3 ps    +8.5 ps   2.82%    27/30, 17/20
txg_req_eco       OPEN        +66.9 ps    +9.4 ps   1.03%    90%, 100%
txg_slice_eco     none
txg_top_eco       not run
================  ==========  ==========  ========  =======  ===========

The partitions' figures equal those of runs/043, as their layouts do. The
request partition's ECO run passed every check but frozen, which refuses a
round that changed nothing (the tool item in ``signoff/pending``, tried
again here with the same result). Its bench streams 64 GB/s at 1.0 GHz.

The top
-------

The top's run passed lock, design, size, structure, equiv, rtl, placement,
bench (16 items), coverage (2 of 746 points left out with a reason),
gatesim (24 of 24), crossings, lvs, power, grid, mutants, macros,
parasitics, electrical, slack (45 items), corners, exceptions, clocks,
constrained and sdc. The timing reports give, at 960 MHz:

======  ============  ===========  ===========  ===========
mode    setup SS      hold SS      setup FF     hold FF
======  ============  ===========  ===========  ===========
func    +54.3 ps      +22.5 ps     +270.1 ps    +8.5 ps
shift   +802.0 ps     +22.5 ps     +904.0 ps    +8.5 ps
======  ============  ===========  ===========  ===========

It failed ir:

::

  FAIL  ir           0 of 2 items passed, 8288 s
        fail drop/VDD: 2.8159 % (at most 1.5), 19.7 mV at u_slice1 (546.876, 274.593)
        fail drop/VSS: 3.1291 % (at most 1.5), 21.9 mV at u_slice1 (546.876, 274.209)
        note: static, with ideal supplies: VDD over its 69 pin shapes on M7; VSS over its 69 pin shapes on M7

The node voltages of that run (``ir/VDD.voltage.csv``) hold one terminal
for each partition, on M1 at its centre: ``u_slice1`` at 546.876, 274.593
reads 0.680289 V and ``u_req`` at 75.003, 319.941 reads 0.689800 V. Each
slice draws the 72.05 mW of its own run there. In the layout the top's M7
straps, 10.8 um apart, cross each slice's 16 M6 supply straps in 368 via
arrays of 4 x 7 cuts for each rail. The check so loads one point with a
whole partition's current, which the grid delivers over the partition's
whole area. This stands in ``signoff/pending`` as a tool item.

A hand estimate, not a check: with each slice's 103 mA spread evenly over
its straps, each via array carries about 0.28 mA (0.17 mV through 28 cuts of
17.2 ohm), and the M6 strap between two arrays (0.288 um wide, about
1.3 ohm per um from the kit's extraction rules, 0.026 mA per um) drops
about 0.5 mV at its middle. That puts the top's share near 0.1% of 0.7 V,
with the M7 straps taken as the ideal supply as the check takes them.

Routing passed (6 items). The DRC ran window by window over all 570
windows of the top, where the slice's run drew 89 of 442, at two to three
windows a minute on the run's 4 cores. 274 had run after 3 hours 35
minutes, when the run was stopped so that the slice's ECO run could end, with
drc, levels and goals not reported. The top therefore has no verdict. At
that rate the whole DRC takes about four hours on 4 cores.

Excerpts
--------

Last lines of the partitions' runs:

::

  SIGNOFF PASS txg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS txg_req: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN txg_req_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The slice's DRC ran on 89 of its 442 windows and left 48,348 markers in 13
rules that stock blocks break too, which are not judged. The surviving
mutants of these runs are listed in ``doc/verification.rst``.

What was not run
----------------

The top's DRC, levels and goals checks did not end (see above). The top's
ECO run was not started, because the top's base run held the memory and
its levels check would need the slice's ECO run to pass first. The slice's
ECO run was stopped twice by a memory watch that guarded the top's run,
after 30 minutes while the top's run peaked, and after 87 minutes while a
CI check ran beside both. The second run had passed every check it
reported (frozen, lvs, crossings, grid, placement, equiv, macros, rtl,
parasitics, electrical, slack, corners, coverage and bench) and was in its
DRC, so it has no verdict.
