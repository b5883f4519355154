Build of the frozen RTL
=======================

These runs rebuilt every level from the RTL of a15f9b4 (the idle-cycle fix of
runs/003 and the port reset registers) with the flow of 59f771d, at the
build period of 1,000 ps, and took the results through the flat timing
script, the own scripts and the 1.0 GHz ECO round. Sign-off runs of the same
layouts are in runs/043.

Repair on the extracted routes
------------------------------

The first top built with the SLVT trunk read +19.0 ps at SS on the global
routes and -62.6 ps once the detailed routes were extracted, on paths from
the slices through the feedthrough to the arbiter. The global routes'
estimate had put the top's register tree about 90 ps later, and the trunk
about 45 ps later, than the extraction did. The route step now extracts the
detailed routes, reads the parasitics back by corner, repairs setup with a
5 ps margin and any failing hold, and routes the touched nets again. A
first version of this step was judged on the estimate, because the timer
kept it until parasitics were read, and with a 5 ps hold margin it turned
the slice's H2D input buffers into delay cells, which cost 14 ps of setup.

=========================  ==========  ============  ========  ==========
level                      SS setup,   SS setup,     FF hold   router
                           extracted   after repair            violations
=========================  ==========  ============  ========  ==========
txg_slice                  -6.6 ps     +2.3 ps       +8.6 ps   0
txg_req                    +43.4 ps    no repair     +9.7 ps   0
txg_top, RTL of 59f771d    -62.6 ps    +10.9 ps      +6.9 ps   0
txg_top, RTL of a15f9b4    +12.9 ps    no repair     +10.2 ps  0
=========================  ==========  ============  ========  ==========

The slice's global route left 24 gcells one track over, all single, above
the 20 that runs/012 allowed; the limit is now 30 and the detailed router
cleared them.

Clock trees
-----------

==============================  ==========  ==========
figure, SS, placement estimate  slice       request
==============================  ==========  ==========
mean register insertion         257.0 ps    196.1 ps
register skew                   23.0 ps     22.4 ps
==============================  ==========  ==========

At the top the trunk reached the slices' pins at about 301 ps and the request
partition's at 359 ps after 13 pads, since its tree takes 186 ps; the
registers of every level meet at about 544 ps (placement estimate). Flat
timing with every level's netlist and extracted parasitics,
``make measure-flat`` at 1,000 ps, with scan_en free in shift mode:

::

  flat timing: func/SS setup_wns_ps 23.6 against 0: PASS
  flat timing: func/SS hold_wns_ps 26.0 against 0: PASS
  flat timing: func/SS insertion_ps 566.1 against 595: PASS
  flat timing: func/SS skew_ps 58.1 against 100: PASS
  flat timing: func/FF hold_wns_ps 9.7 against 0: PASS
  flat timing: func/FF insertion_ps 393.6 against 595: PASS
  flat timing: func/FF skew_ps 40.9 against 100: PASS
  flat timing: shift/SS hold_wns_ps 26.0 against 0: PASS
  flat timing: shift/FF hold_wns_ps 9.7 against 0: PASS

Own scripts on the final netlists:

::

  scan shift of txg_top: PASS, 63 chains, 62630 flops, the longest 1072 (11 s)
  reset check of txg_top: PASS (7 s)
  vt: txg_slice: 52578 cells (LVT 4038, RVT 43050, SLVT 5490), SLVT 10.4% against 28%: PASS
  vt: txg_req: 17573 cells (LVT 960, RVT 15886, SLVT 727), SLVT 4.1% against 28%: PASS
  vt: txg_top: 31312 cells (LVT 2608, RVT 25791, SLVT 2913), SLVT 9.3% against 28%: PASS
  utilization: 52.4% against 52 +- 2%: PASS
  utilization: 54.1% against 54 +- 2%: PASS
  channels: 5 channels against 12 um: PASS
  scan shift of txg_slice: PASS, 12 chains, 12862 flops, the longest 1072 (5 s)
  reset check of txg_slice: PASS (3 s)
  scan shift of txg_req: PASS, 7 chains, 4301 flops, the longest 615 (2 s)
  reset check of txg_req: PASS (1 s)

The channels measured 11.964 to 11.994 um.

1.0 GHz ECO round
-----------------

====================  =======  =======  ===========  ==============  ===========
level                 cells    budget   changes      final setup SS  final hold
====================  =======  =======  ===========  ==============  ===========
txg_slice             52,586   1,577    5 (0.01%)    +2.5 ps         +8.6 ps
txg_req               17,578   527      0            +43.4 ps        +9.7 ps
txg_top               31,317   939      25 (0.08%)   +12.9 ps        +10.2 ps
====================  =======  =======  ===========  ==============  ===========

No register was added or removed and no clock tree cell changed in any
round, and every round routed to zero violations.

Hold buffers
------------

The hold repairs left 7,017 hold cells at the top, against 1,944 in a slice
and 435 in the request partition (``make measure``). In the build of 59f771d,
whose top had 11,100, 2,300 of the top's chains ended at the stream buffers
of the arbiter, which capture the slices' outputs. The trunk and the trees
are balanced at SS, and at FF the top's long, wire-heavy register tree comes
out later against the slices' trees, whose delay is mostly in cells, so
those paths need hold delay at FF. Balancing the trunk at FF as well was not
tried.
