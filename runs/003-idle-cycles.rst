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

What is open
------------

The engine does not hold back enough complete packets to ride out a late
line. A fix has to raise the stock of complete packets without adding
latency to the head line, for example by letting the request partition read
ahead of the output by more than one round trip, and is left open. The
sign-off bench runs the default seed only, so the other seeds are shown here
and not in the sign-off report.
