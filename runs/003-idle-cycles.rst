Idle cycles in the sustained workload
=====================================

The workload run of the testbench must show no idle cycle at ``tx_*`` in its
6,000-cycle steady-state window. With the bench's default seed it passed at
Q = 8 (61.42 GB/s, no idle cycle) and fails at Q = 4 by one idle cycle
(61.41 GB/s). Other seeds of the bench's link model fail at both sizes. The
run now reports the figure and the sign-off goal ``bench_stream_idle_cycles``
(at most 0) judges it, so that the runs that reuse the workload's activity can
go on; the miss stands in ``signoff/pending``. These are RTL runs of the bench in the
simulator, commit 33165d3 and later.

Cause
-----

In the window one line arrives and one beat leaves per cycle, and about 160
reads are outstanding. The store of lines that have arrived but not left can
grow only through an idle output cycle, so the number of buffered lines at the
window's start decides the run. Over 40 seeds at Q = 8, every seed that opened
the window with fewer than about 265 buffered lines had idle cycles (26 to
141); none with more than 297 had any.

Each idle run starts the same way: no slice offers a complete packet, the top
grants an incomplete one because its head line is valid, and the stream waits
for that packet's last line. A slice fixes its next packet ahead of time, so a
packet that completes later in another queue of the same slice waits behind
it.

Attempts
--------

Each change below was tried on a copy of the RTL, none was kept, because
none reaches zero idle cycles on every seed and each departs from the plan's
rule that a packet starts once its head line is valid.

==================================================  =====  =======  ============
policy                                              seeds  failing  idle cycles
==================================================  =====  =======  ============
as built                                            40     28       1,752
next packet chosen again every cycle                30     19       1,227
incomplete start only with a framer backlog of 2    30     16       822
wait for a complete packet while others exist       30     16       696
oldest first among incomplete packets               30     18       1,013
==================================================  =====  =======  ============

Two more were run on the committed bench: opening the window 10,000 cycles
after the first beat instead of 1,200 (idle cycles on 3 of 12 seeds at each
size), and having the request partition keep a queue's turn until its packet's
last read is issued, so that a packet's reads leave back to back (idle cycles
on 6 of 12 seeds at Q = 4 and 9 of 12 at Q = 8). Neither was kept.

====  ==========================================================
Q     idle cycles by seed 1 to 12, as built
====  ==========================================================
4     1 on seed 1 (the bench's default); others not recorded
8     0, 31, 60, 55, 0, 0, 0, 82, 74, 0 (seeds 1 to 10)
====  ==========================================================

Fix
---

Counting each idle run from its start showed two things. The request
generator rotated over the queues line by line, so a packet of 18 lines was
read over about 170 cycles and stayed incomplete long after its head line
arrived. And a slice that had chosen an incomplete packet kept it while a
packet of another of its queues completed, so the top often found every offer
incomplete although complete packets were waiting behind them.

The generator now keeps the turn on one open packet until its last read, and
other queues take only the cycles in which that packet waits for its next
buffer from the descriptor store. Open packets go ahead of new ones, and the
round-robin pointer moves only when a packet starts, so packets start in queue
order. A packet of 18 lines now leaves in 18 to 35 cycles. The slice's
scheduler chooses the packet to follow again every cycle until the framed
packet ends, instead of fixing it at the first chance. With the old request
order this alone had not helped (see Attempts). Neither change touches a port
between partitions, and the head-line latency is unchanged (11, 11, 12 and 11
cycles in the latency run).

Reading packets back to back changed the retry run. With slow credits the
reissue stage emptied for a cycle while the retry queue refilled it, and a new
line was sent in that cycle while a retry had waited 48 cycles. The generator
now also holds new lines while any retry is queued. This is a registered term
from the retry queue's empty flag, so it costs one cycle after a burst.

Result
------

Workload run, idle cycles in the window by link seed, RTL in the simulator.
Seed 1 is the bench's default.

=====  ======  ============================  ==============================  ====  =====
Q      RTL     seeds 1 to 10                 seeds 11 to 20                  fail  total
=====  ======  ============================  ==============================  ====  =====
4      before  1 0 59 18 89 45 107 0 31 19   94 0 10 0 66 51 74 0 24 0       14    688
4      after   0 0 0 0 0 0 0 0 0 0           0 0 0 0 0 0 0 28 0 0            1     28
8      before  0 31 60 55 0 0 0 82 74 0      112 83 64 66 0 0 141 2 47 26    13    843
8      after   30 0 0 0 0 0 0 0 0 0          0 3 0 0 0 0 0 0 0 0             2     33
=====  ======  ============================  ==============================  ====  =====

Over seeds 1 to 40, 26 seeds failed at Q = 4 before (1,158 idle cycles) and 4
after (43). At Q = 8, 28 failed before (1,752) and 6 after (82). The default
seed now gives 61.42 GB/s and no idle cycle at Q = 4, but 30 idle cycles at
Q = 8, where it gave none before. All twelve runs pass at the default seed at
both sizes.

Other changes were tried with the new request order, at Q = 4, and not kept:

==============================================================  =====  =======  ======
policy                                                          seeds  failing  idle
==============================================================  =====  =======  ======
pointer moved only when a packet ends, no priority              20     9        290
open packets first, pointer moved on every line                 20     7        125
the same, with the slice choosing again every cycle             20     6        134
generator as kept, scheduler as before                          40     9        99
top takes the incomplete offer that has waited longest          40     11       130
slice takes an incomplete packet only once its stream is clear  40     5        104
==============================================================  =====  =======  ======

What is open
------------

The remaining idle runs start as before, with every offer incomplete. In most
of them an older packet's head line came late (about 195 cycles), so its slice
had already taken a younger packet whose last lines were still on the link. In
others the granted packet completes within three cycles of its grant, and the
line FIFO and skids drain before the last line reaches them. The stock of
buffered lines at the window's start is still about 40 to 60 lines, which is
what the warm-up leaves (lines valid in the slices' SRAMs at Q = 4). Two ways
were not tried. A second head register per queue would let a packet's buffers
follow each other without the store's reload gap, and a slice that could
withdraw an offer before its grant would no longer block its complete
packets.

The pipeline model still models the scheduler that fixes its next packet
ahead (doc/models.rst). The sign-off bench runs the default seed only, so the
other seeds are shown here and not in the sign-off report.
