Clock trunk of the top
======================

The first routed top (run 013) clocked the partitions' pins at 403 to 476 ps
and the top's own registers at up to 685 ps. The tree builder had hung the
five partition pins in its register tree, 9 to 19 levels deep, and delayed
the top's registers to meet the partitions' insides through their views'
clock tree paths. The flat insertion was about 727 ps against a cap of
595 ps. These runs are on the working tree of b39be1b to 3314d43, built at
1,000 ps.

Cause and fix
-------------

Every sink of the top lies far from the corner pin: the pin of slice 1 is
690 um away and the east strip, with 6,243 of the top's 7,332 registers, 700
to 1,050 um. A chain of repeaters over 600 um of the south strip, timed by
the placement estimate at SS, gave these costs:

======================  ========  =================
cell                    spacing   ps per 100 um
======================  ========  =================
``BUFx16f`` LVT         100 um    53.6
``BUFx24`` LVT          150 um    56.7
``BUFx16f`` SLVT        100 um    45.5
``INVx13`` LVT          100 um    48.5
``INVx13`` SLVT         100 um    41.8
======================  ========  =================

The cell delay dominates, so larger drivers and wider spacing bought nothing.
The top now builds its register tree without the partitions and then lays a
trunk of its own (``flow/trunk.tcl``, settings in ``flow/txg_top.tcl``): SLVT
inverters at most 100 um apart, from the corner through the west column and
the channels, so that no trunk cell stands on a partition, with a buffer
beside each partition pin. The early branches and the register tree's root
are padded with buffers until the partitions' registers (branch arrival
plus the view's clock tree path) and the top's registers meet. The slice's
own tree moved to SLVT cells too, which took its mean insertion from 269.8
to 251.7 ps.

Results
-------

============================================  ==========  ==========  ==========
figure, SS                                    LVT trunk   SLVT        SLVT
                                              buffers     buffers     inverters
============================================  ==========  ==========  ==========
branch to slice 1, estimate                   381.8 ps    333.6 ps    304.2 ps
common register time, estimate                653.5 ps    579.1 ps    549.8 ps
flat insertion, extracted                     not routed  602.0 ps    577.1 ps
flat register skew, extracted                 not routed  104.9 ps    66.1 ps
============================================  ==========  ==========  ==========

The 104.9 ps of the SLVT buffer trunk counted the SRAM clock pins, which
are clocked about 45 ps ahead of their registers on purpose (DR-12). The
script now leaves them out of the skew and keeps them in the insertion.

The LVT trunk's global route overflowed in 58 gcells at the east end of the
middle channel, where the stream output's cells had spilled out of the east
strip; soft blockages over the channels cleared it. With SLVT inverters the
flat timing script (``make measure-flat``) read, in the functional mode at
1,000 ps:

::

  flat timing: func/SS setup_wns_ps 33.6 against 0: PASS
  flat timing: func/SS hold_wns_ps 23.7 against 0: PASS
  flat timing: func/SS insertion_ps 577.1 against 595: PASS
  flat timing: func/SS skew_ps 66.1 against 100: PASS
  flat timing: func/FF hold_wns_ps 1.6 against 0: PASS
  flat timing: func/FF insertion_ps 399.1 against 595: PASS

Per group, the extracted mean register arrivals at SS were 489 ps at the top,
488 ps in the request partition, 480 ps in the east slices and 506 and
515 ps in the west slices, which the placement estimate padded about 25 ps
too late.

What is open
------------

The branch to slice 1 takes about 304 ps, over the 250 ps trunk budget of
the plan; the flat cap holds because the slice tree is quicker than its
310 ps. The first flat run in shift mode stopped on registers behind clock
gates, which the timer leaves without an edge while scan_en is held high;
the script now times that mode with scan_en free.
