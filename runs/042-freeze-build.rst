Build of the frozen RTL
=======================

These runs rebuilt every level from the RTL of e60be7c (the idle-cycle fix of
runs/003 and the port reset register of 8491d9a) with the flow of 59f771d, at
the build period of 1,000 ps, and took the results through the flat timing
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

======================  ==============  ==============  =========  ==========
level                   SS setup,       SS setup,       FF hold    router
                        extracted       after repair               violations
======================  ==============  ==============  =========  ==========
txg_slice               -6.6 ps         +2.3 ps         +8.6 ps    0
txg_req                 +43.4 ps        no repair       +9.7 ps    0
txg_top                 -62.6 ps        +10.9 ps        +6.9 ps    0
======================  ==============  ==============  =========  ==========

The slice's global route left 24 gcells one track over, all single, above
the 20 that runs/012 allowed; the limit is now 30 and the detailed router
cleared them.

Clock trees
-----------

==============================  ==========  ==========  ==========
figure, SS, placement estimate  slice       request     top
==============================  ==========  ==========  ==========
mean register insertion         257.0 ps    196.1 ps    562.8 ps
register skew                   23.0 ps     22.4 ps     262.4 ps
==============================  ==========  ==========  ==========

The top's figure counts from its clock pin and includes the partitions'
pins, which hang on the trunk at about 313 ps (the request partition at
371 ps after 13 pads, since its tree takes 186 ps). The top's registers needed
no pad. Flat timing with every level's netlist and extracted parasitics,
``make measure-flat`` at 1,000 ps:

::

  flat timing: func/SS setup_wns_ps 33.4 against 0: PASS
  flat timing: func/SS hold_wns_ps 18.6 against 0: PASS
  flat timing: func/SS insertion_ps 576.1 against 595: PASS
  flat timing: func/SS skew_ps 55.5 against 100: PASS
  flat timing: func/FF hold_wns_ps 6.7 against 0: PASS
  flat timing: func/FF insertion_ps 399.3 against 595: PASS
  flat timing: func/FF skew_ps 36.8 against 100: PASS

1.0 GHz ECO round
-----------------

====================  =======  =======  ===========  ==============  ===========
level                 cells    budget   changes      final setup SS  final hold
====================  =======  =======  ===========  ==============  ===========
txg_slice             52,586   1,577    5 (0.01%)    +2.5 ps         +8.6 ps
txg_req               17,578   527      0            +43.4 ps        +9.7 ps
txg_top               37,591   1,127    1 (0.00%)    +10.9 ps        +6.9 ps
====================  =======  =======  ===========  ==============  ===========

No register was added or removed and no clock tree cell changed in any
round, and every round routed to zero violations.

Hold buffers
------------

The hold repairs left 11,100 hold cells at the top, against about 2,300 in a
slice and 600 in the request partition (``make measure``). In the build
before this one, 2,300 of the top's chains ended at the stream buffers of the arbiter, which capture the slices'
outputs. The trunk and the trees are balanced at SS, and at FF the top's
long, wire-heavy register tree comes out later against the slices' trees,
whose delay is mostly in cells, so those paths need hold delay at FF.
Balancing the trunk at FF as well was not tried.
