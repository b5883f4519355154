Slice: global route and detailed routing
========================================

After run 011 the slice's global route overflowed by one track in ten gcells,
all in one column at x 98.04 to 98.61 um across the central band. The layout
showed no crowding of cells there (about 20% of each 10 um bin). The column
held the M5 straps of both supply nets, 0.072 um apart, with their via stacks
down to M2 at every rail. The strap pitch of 5.4 um and the gcell width of
0.57 um meet every 102.6 um, and at this one the pair fell into a single gcell
where the west half's traffic enters the central band. The M5 straps of the
two nets now stand 2.7 um apart, so no gcell takes both stacks, which cut the
overflow from 34 to 14 gcells.

The rest lay at the pin edges of banks 0 and 1 and came from the write
buffer, which settled at the foot of the west pin channel and took its data
from the input register at the west edge across the south row on M6, beside
the feedthrough. Soft blockages over the foot and head of each pin channel
moved it up into the central band. That left 16 gcells, each one track over,
spread over the central band.

Three settings changed nothing and were taken back: 100 rounds for the global
router (it stopped at round 26 either way), 5% in place of 10% cushion on M6
(the reported capacities stayed the same) and the placer's routability mode.
The slice therefore goes on to detailed routing with up to 20 gcells that are
one track over, which the router cleared:

::

  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  route: 0 violations left after detailed routing

=============================  ============  ============  ============
figure                         run 011       straps        blockages
=============================  ============  ============  ============
global-route overflow          10 (column)   14            16 (spread)
WNS after the tree, SS (ps)    -7.9          -1.3          -2.4
router violations              not run       not run       0
setup slack routed, SS (ps)                                +4.9
hold slack routed, FF (ps)                                 +10.7
hold slack routed, SS (ps)                                 +25.8
setup slack routed, FF (ps)                                +108.4
utilization, routed                                        52.4%
register insertion (ps)                                    270 (max 284)
skew (ps)                                                  23.5
hold buffers after the tree                                1,105
hold cells, routed netlist                                 2,384
=============================  ============  ============  ============

Timing is at 1,000 ps on the extracted routed layout. The paths that set the
slack are the H2D inputs into ``u_write.in_data`` (+4.9 ps), which also carry
the hold buffers that the zero minimum input delay asks for, and
``u_sched.cur_queue`` into ``u_sched.past_complete`` (+5.8 ps). The earlier
miss of 50.5 ps from ``h2d_valid`` into early clock-gate enables no longer
appears with the RTL of commits c757a54 and 7721612. The views (LEF and
Liberty at SS, TT and FF) were written from this layout.

The sign-off command's slack and electrical checks at 960 MHz passed on the
slack (setup +19.2 ps, hold +5.7 ps, 36 of 36 items) and failed on slew: 29
pins at up to 324.1 ps against 320 ps, all on buffers that the setup repair
added after the last design repair (``rebuffer355/A``). The next run should
repair slew again, with the same margin, after the timing repair on the
global routes. A first attempt of this check was killed when the machine ran
out of memory. The other checks of sign-off were not run.

The congestion map of the last global route is ``012-slice-congestion.png``
(gcells over capacity in red, SRAMs in blue): the sixteen gcells that are one
track over lie in the central band and at the pin edge of bank 0, and none
lies on the feedthrough's rows over the SRAMs.
