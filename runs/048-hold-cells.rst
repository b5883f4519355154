Hold cells of the routed levels
===============================

The routed TXG levels carry 4,930 hold cells at the top, 1,944 in the slice
and 435 in the request partition, the counts of
``scripts/measure_hold_buffers.py`` on the final netlists. This record tells
where those cells are placed and which hold paths they serve. The layouts
are those of runs/047 (flow of ed1dd63, RTL of c4b7407), timed at 960 MHz
(``CORE_PERIOD_PS`` unset). Every hold cell found in the layout by its
repair name (``holdN``) is also in the final netlist, and the counts agree
at every level.

Method
------

``make measure-holds`` runs ``scripts/measure_hold_cells.py``, which runs
``scripts/hold_cells.tcl`` in the layout tool once for each mode (func, shift) and corner (FF, SS), one corner per
session, with the libraries, partition views and constraints loaded as
``flow/setup.tcl`` and ``flow/views.tcl`` load them. Each session reads the
final ``.odb`` and the corner's SPEF, frees ``scan_en`` in shift mode as the
flow's hold repair does, and writes for every hold cell the worst hold path
through its output. The cell is then bound to the mode and corner of least
slack and given one cause, the first of this list that fits its path:

=================  ========================================================
cause              path
=================  ========================================================
interface          starts at a partition view's output, ends at a view's
                   input or passes through a view (top only)
port budget        starts at an input port or ends at an output port, whose
                   minimum delay is 0 ps at the mean register clock arrival
scan shift         ends at the SI pin of a scan flop
SRAM hold          ends at an SRAM input pin
tree imbalance     register to register, with the capture clock later than
                   the launch clock by at least the hold cells' delay on the
                   path
other              register to register, shorter than that
=================  ========================================================

The cell's place is sorted into regions by the partition and SRAM outlines
and pins of the same layout. A cell within 10 um of a partition pin counts
as beside that pin's edge, and a cell within 12 um of an SRAM's pin edge
counts as at that edge. A second session per level reads
``build/LEVEL/cts/cts.odb`` to tell the cells that the clock tree stage
added from those of the routing stage.

A last session times the top flat at FF in func mode, with the routed
netlists and parasitics of every partition copy, as
``scripts/measure_flat_timing.tcl`` reads them, and writes the worst flat
hold path through each of the top's hold cells.

The whole run (``make measure-holds``) took 75 s on four threads, the flat
session included. A top session took 15 to 19 s and 1.7 GB at most, a slice
session 5 s and a request session 2 s.

Results
-------

=============================  ======  ======  ========
cause                          top     slice   request
=============================  ======  ======  ========
interface to a partition view   3,055       .         .
port budget minimum delay       1,263     780       122
scan shift path                   377   1,120       306
SRAM hold requirement               0       0         1
tree imbalance                    235      44         6
other                               0       0         0
total                           4,930   1,944       435
=============================  ======  ======  ========

Every cell is bound at FF. The func and shift slacks of the paths agree
within 0.5 ps everywhere but at four top cells on reset paths, which bind in
shift mode only. The functional constraints time the SI hold checks too, with
the same slack as shift mode, so the scan paths are already repaired by the
functional repair. The worst hold slack through any hold cell is 13.7 ps
(top), 9.6 ps (slice) and 14.1 ps (request) at FF, and 34.1, 44.3 and
50.3 ps at SS.

At the top, 3,038 interface cells sit on paths out of the east slices' views
into the arbiter's stream buffers and the output stage in the east strip
(``tx_tdata`` 2,647 and ``tx_tkeep`` 349 of them). The view's clock to
output arc is 198.1 ps (median, 169.9 to 220.3 ps) behind a trunk arrival of
178.9 ps at the slice clock pin, against a required time of 376.7 ps at the
capturing flops. The slice output thus reaches its pin with a median 1.9 ps
of hold slack before any top wire (from -15.9 to +30.0 ps), and every stream
bit is padded. Only 17 cells serve paths into
a view, where the view's hold arc is 77.4 to 83.4 ps of a 340.3 ps
requirement.

============================  =====  ====================================
top cluster, 20 um bins       cells  cause
============================  =====  ====================================
east strip (690.5, 51.0) um     463  interface 432, tree imbalance 21
east strip (690.7, 69.2) um     454  interface 392, tree imbalance 52
east strip (689.8, 89.4) um     400  interface 342, tree imbalance 37
west column (45.3, 110.5) um    320  port budget 307, scan shift 13
west column (44.2, 89.7) um     314  port budget 290, scan shift 24
============================  =====  ====================================

The cells by region and cause:

==========================  =========  =====  =====  =====
region                      interface   port   scan   tree
==========================  =========  =====  =====  =====
top, east strip                 2,454      5    239    223
top, slice 3 east pins            357      1      6      8
top, slice 1 east pins            211      0     31      3
top, west column                    0  1,236     94      0
top, request south pins            30      0      0      0
top, south strip                    1     18      6      1
top, clock corner                   0      3      1      0
top, slice 2 south pins             2      0      0      0
slice, beside the ports             .    667     42      0
slice, at SRAM pin edges            .      8     99     40
slice, core side edges              .     14     36      0
slice, elsewhere                    .     91    943      4
==========================  =========  =====  =====  =====

The top's west column cells serve the H2D data inputs (1,096 of the 1,263
port budget cells), whose capturing flops are clocked 45 ps later than the
mean arrival that the port budget refers to. The slice's port budget cells
stand beside the west port band (``h2d_data``, 707), and its scan shift cells
are spread through the logic. None of the 147 cells at the SRAM pin edges
serves an SRAM input. Of the 1,120 scan shift cells, 808 sit on paths whose
capture clock trails the launch clock by at least the cells' delay (median
skew 25.2 ps, under the 40 ps tree target), so the tree's spread sets them
rather than the scan wiring. The request partition follows the slice, with
306 scan shift cells, 122 on the descriptor and release inputs and one on an
SRAM input.

The stage that added the cells:

================  ==========  =======  ==========  =======
cause             top, tree   top,     slice,      slice,
                              route    tree        route
================  ==========  =======  ==========  =======
interface              1,798    1,257           .        .
port budget            1,058      205         583      197
scan shift               124      253         458      662
tree imbalance            62      173           4       40
================  ==========  =======  ==========  =======

Some report lines::

    hold cells: txg_top: 4930 hold cells in the layout, 4930 in the final netlist
      interface   3055  without the cells: 481 short, 1192 under 10 ps, 1382 over; binding both/FF 3055
      out of a view: clock to output arc median 198.1 ps (range 169.9 to 220.3), required median 376.7 ps
      func  FF: worst    13.7 ps, 0 under 10 ps, 5 untimed

Margins
-------

Taking the cells' own delay off each path shows how many are still needed
on the final parasitics. The port budget cells are nearly all needed (1,158
of 1,263 at the top, 753 of 780 in the slice). Most scan shift cells fall
within the 10 ps repair margin. Of the top's interface cells 481 would leave
the path short, 1,192 would leave it within the margin and 1,382 would leave
more than 10 ps.

The excess sits on the stream bits that both stages padded. On 623 of the
1,856 interface endpoints the repair on the extracted routes added 1,250
delay cells behind the one that the clock tree stage had placed, and those
endpoints now hold 35.7 to 85.6 ps at FF (median 75.4 ps) against a 5 ps
margin. The flat timing agrees with the views here. Through every
interface cell the flat FF slack is within 5.3 ps of the slack through the
views (median 0.0 ps), so the views' arcs do not explain the excess.

======================  =====  =======================================
top, flat less views    cells  slack difference at FF, func (ps)
======================  =====  =======================================
interface               3,055  median 0.0, from -5.3 to +5.2
port budget             1,259  median -4.6, from -4.6 to 0.0
scan shift                377  0.0
tree imbalance            235  0.0
======================  =====  =======================================

The port budget paths move by 4.6 ps because the flat session takes its
port reference from the flat registers. In that session the worst flat FF
hold slack is -4.3 ps (``u_tx_out.port_beat[77]`` to ``tx_tdata[77]``),
where ``scripts/measure_flat_timing.tcl`` run in sta on the same files
reports +8.9 ps (440 s, 5.8 GB). The two tools build the port reference
differently, so only the register paths are compared here.

What was not checked
--------------------

- The flat comparison covers func mode at FF only. The clock skew of an
  interface path is not given, since the view hides the partition's own
  tree, and the view's arc stands in for it.
- Taking a cell's delay off a path ignores the load and wire it also
  changes, so the short, margin and over counts are estimates.
- The TT corner, the 1.0 GHz ECO netlists and the shift mode repair of the
  clock tree stage (counted with that stage) were not looked at separately.
- The region limits (10 um of a partition pin, 12 um of an SRAM pin edge,
  40 um of the clock port) and the 20 um cluster bins are set by hand.
- The repair's own view of the stream bits on the extracted routes was not
  replayed, so the cause of their extra 70 ps is still open. A hold report
  through one such cell, taken in a session that repeats the extracted
  repair of ``flow/route.tcl`` up to ``repair_timing -hold``, would show it.

What follows
------------

No check fails on these cells, so the base layout stays as it is for
release 1.0. The candidates for a later layout are the stream bits out of
the east slices, where a slice view's clock to output leaves about 2 ps of
hold and the two repair stages together padded 623 endpoints to about 75 ps,
and the H2D inputs of the top and the slices, whose capturing flops are
clocked after the mean arrival that the port budget counts from.
