Slice: SRAM arrangement and read multiplexer
============================================

The slice stopped at global routing with one overflowing gcell at
(219.5, 0 to 0.6) um. Its SRAMs sat 1.08 um from the die's south edge, and the
gates of the read multiplexer that join banks 0 and 1 were placed at the
south-east corner, past the east pin channel. The net names in the congestion
report lead to those gates:

::

  _12959_  u_store.g_bank[0].u_low rd_out[39]  ->  AO32x2 _68640_ at (222.3, 1.9)
  _13432_  u_store.g_bank[1].u_low rd_out[0]   ->  AO32x1 _68559_ at (148.9, 1.4)

The multiplexer joins banks 0 and 1 first, and banks 2 and 3. Each bank had
its halves on two channels (high half west, low half east), so a first-stage
gate had inputs on three channels and was legalized at the foot of one of
them, next to the pins.

Cause and fix
-------------

Four changes were tried at placement and global route, one at a time.

1. A placement region for the cells that read the SRAM outputs, over the
   central band. The placer treats every region as a fence and kept all other
   cells out, so the band emptied and the slice lost 243 ps at placement. The
   region was dropped. Regions are kept for the top's east strip, where a
   fence is what is wanted.
2. The SRAM rows lifted 4.32 um with hard blockages in the strips. The taps
   and end caps that the strips still held lay under the blockages, and the
   placement check failed. The rows now stand 2.16 um off the core edge, so
   that the 2 um halo leaves no cell row in the strip and no blockage is
   needed.
3. Without the region, bank 1's low half sent its data 70 um west under the
   south row to the gates at the foot of the middle channel: 95 gcells over.
   Facing both halves of a bank onto one channel, low halves back to back in
   the middle, brought this to 4.
4. With banks 0 and 1 one above the other on the west channel, and banks 2
   and 3 on the east one, each first stage sits in the central band at its
   channel and the last stage between them, where the framer is. The low
   halves abut exactly, which removes the 0.05 um gap that the router had
   found violations in.

The first global route of arrangement 4 left ten gcells one track over, two
at the pin edge of the low halves and eight in one column at x 98.3 um. One
free site beside every cell made the pin edge worse (73 gcells), because
there the feedthrough crossed the south row on M6 beside the other traffic.
The pin bands, which had started 3.6 um up, now start 14.4 um up, so that
about 45% of the feedthrough crosses in the central band, and the pin edges
came clear. The request partition still fits above slice 0's bands in a die
of 740.9 x 370.4 um.

A routability mode of the placer was tried as well and is not kept: the
placement came out identical, on the first and on the incremental pass.

=======================================  =============  =============
figure                                   start          arrangement 4
=======================================  =============  =============
SRAMs from the core edge (um)            0              2.16
channels that banks 0 and 1 face         3              1
gap between paired SRAMs (um)            0.05           0 (abutting)
pin bands (um up the edge)               27.8 to 134    3.6 to 67.6
placement WNS (ps)                       -190.4         -62.6
WNS after the tree (ps)                  -50.5          -7.9
global-route overflow (gcells)           1              10
=======================================  =============  =============

The column at x 98.3 um is taken up in run 012. The placement WNS is the
worst slack of all paths with ideal clocks. The RTL changed between the two
columns (commit c757a54 and the package at four queues), so the timing
figures compare layouts of different netlists.
