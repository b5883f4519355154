Top: first layout from the partition views
==========================================

The top was placed, given its clock tree and routed from the routed views of
the partitions (LEF and Liberty at SS, TT and FF of run 010's Q = 4 request
partition and run 012's slice), against 1,000 ps.

Floorplan
---------

The die is 740.9 x 370.4 um (2:1). The floorplan reads the partitions' sizes
from their views and rounds each origin towards its west or south neighbour
on the block pitch (0.048 um across, 0.192 um up, the common pitch of M4 and
M6), so the channels come out under 12 um:

::

  channels: u_slice1 lies 11.976 um east of u_slice0: PASS
  channels: u_slice0 lies 11.970 um east of u_req: PASS
  channels: u_slice0 lies 11.964 um north of u_slice2: PASS
  channels: 5 channels against 12 um: PASS

The request partition stands in the west column at the top, 2.16 um off the
west core edge, above the pin bands of slice 0 (slice 0's bands end at 270.3
um, the partition starts at 272.1 um). The east strip is 66.2 um wide.

East strip
----------

Three causes had to be removed before the stream logic stood in the east
strip:

1. The first region held nothing. The scan swap makes every flop anew after
   the floorplan, which dropped the new flops from the region, and the placer
   then kept them out of it as strangers. Regions are now made after the
   swap, through a group of cells, which the placer reads.
2. With the whole strip as one region, each stream buffer spread over its
   full height, and the buffers' inputs from the east slices' pin bands ran
   up and down the strip and over the east slices on M7: 11,115 gcells over.
   The buffers of slices 0 and 1 now stand beside slice 1's bands, those of
   slices 2 and 3 beside slice 3's, and the arbiter, the output stage and the
   east reset synchronizer between them, level with the stream pins, which
   moved to 136 to 226 um up the east edge.
3. The drivers of the stream ports were left out of the region, since their
   loads were ports, and the fence pushed them into the channel beside the
   strip: 11,622 gcells over. Ports now count as loads inside, and the
   regions are dropped after global placement, so that the buffers which
   repair adds to their nets are not pushed out either.

The reset pin moved to the foot of the east strip (664 um along the south
edge). The bounded reset path into the east synchronizer has +718 ps.

Results
-------

===============================  ==========  ==========  ===========
figure                           region 1    region 3    final
===============================  ==========  ==========  ===========
global-route overflow (gcells)   20,000      11,622      0
WNS after the tree, SS (ps)      -1,383      -686        -128.2
router violations                not run     not run     0
setup slack routed, SS (ps)                              +5.5
hold slack routed, FF (ps)                               +9.5
hold slack routed, SS (ps)                               +27.3
setup slack routed, FF (ps)                              +207.1
hold buffers after the tree                              1,244
hold cells, routed netlist                               6,620
===============================  ==========  ==========  ===========

In the routed database 79 nets cross the west channel beside the request
partition, and 2,451 nets cross the channel between the two slice columns,
almost all the feedthrough buses straight on M4 and M6. The H2D buses of
slices 1 and 3 reach them through the west slices' feedthrough. The chains are
eight of the top's own (seven on ``core_clk`` of 975 or 976 flops, one on
``apb_clk`` of 55) and the partitions' chains on their own ports.

Clock tree
----------

The clock tree misses its budget. At SS the partition clock pins are reached
at 377 to 418 ps early and 429 to 476 ps late (budget 250 ps), and the top's
registers at 704 to 727 ps late. With the partitions' own trees (up to 284 ps
in the slice) the flat insertion is about 727 ps, against 595 ps. The skew
between the top's registers and the partitions' registers comes out at about
45 ps before derates. The tree balances the top's registers against the
partitions' pins plus their insertion, and the way from the south-west
corner to slices 1 and 3 (up to 700 um) costs about 350 ps with the buffers
that the tree builder picks, at 55 to 65 ps a stage. Four leaf slew limits
(33, 50, 60 and 80 ps) gave top insertions of 683, 707, 607 and 733 ps in no
order, so none was kept.

After the tree the worst setup paths ran from ``core_rst_n`` through the
synchronizers to ``d2h_valid`` (-128.2 ps) and ``tx_tvalid`` (-81.0 ps), under
the reset's 1 ns bound, and after global routing from ``scan_in[0]`` into the
first flop of the APB chain (-96.2 ps): that port is timed on ``core_clk``
with its 763 ps mean arrival while the flop is on ``apb_clk``. Repair on the
global routes and the routed layout meet all three.

The sign-off command's slack and electrical checks at 960 MHz, with the
partitions as their Liberty views, passed electrical and every functional
slack item, and failed in shift mode, which the layout flow does not time:
63 scan outputs of the partitions reach the top's ``scan_out`` pins up to
2.90 ns late, ``scan_in[0]`` reaches the APB chain 2.69 ns late and misses
hold by 16 ps, and ``core_rst_n`` misses removal at ``u_core_sync`` by 63 ps.
Flat timing with the partitions' parasitics was not run.
