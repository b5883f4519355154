Throughput repair: store without queue limit, one reserve wait
==============================================================

The RTL of d27145a and f690b73 had three faults in the descriptor store and
the arbiter. Every queue holding an open packet of D descriptors filled the
store at Q = 4 and Q = 8, and since no packet was complete no word ever
freed: the port stopped for good after 258 of 272 descriptors. One queue at
its limit of 32 descriptors still held ``desc_ready`` low for every queue
each time the source presented one of its descriptors, which starved the
engine on 5 of 256 random-source draws. And the arbiter's wait for a reserve
of slots whenever the stream ran dry under load idled the stream while
complete packets were offered, for up to a round trip with a few busy
queues. The mend is in the request partition (972d2e4, 7a22cb8) and in the
top (30e5529); the slice's RTL did not change.

Mend
----

- The store has no queue limit. A descriptor waits only while no word is
  free, and a word frees with every head read. While no word is free and no
  queue holds a complete packet (the count of the cycle before), an end of
  packet goes into its queue's empty tail word, linked to itself, and closes
  the queue; the head reaching that word keeps it as the tail again. The
  checks hold the port for three cycles after such a take, until the store
  has marked the queue closed.
- A descriptor without end of packet that would be the (D + 1)th of its open
  packet drops the packet at once, so an open packet holds at most D
  descriptors, and a descriptor of a discarding queue is taken while the
  store is full. With both, every queue can hold an open packet of D
  descriptors and take its end of packet.
- The arbiter waits for the reserve only when the load begins. It no longer
  ends that wait on 15 cycles without a line, which ended it at once before
  the first line of a fixed 200-cycle link came, but on 15 cycles without a
  new read since the load began.

Reserve waits tried on copies of the mended RTL, 16 draws of each link and
source at each size (128 draws), idle draws and worst draw:

==========================================  ===============  ===============
reserve wait                                Q = 4            Q = 10
==========================================  ===============  ===============
none                                        44 draws, 12     48 draws, 12
when the load begins, ending on 15 quiet    21 draws, 7      32 draws, 12
when the load begins, ending on 15 without  none             none
a read
==========================================  ===============  ===============

Without a wait the stream lags the reads only by the idle cycles it has
had, since a line comes in and a beat goes out per cycle, and a lag below
the spread of the link's answers costs idle cycles long after the start.
The last row is the RTL of 30e5529.

Tests
-----

On the RTL before the mend (d8d39b3) and after it (7a22cb8), at Q = 4
unless named:

=====================================================  =====================  ==========
check                                                  before                 after
=====================================================  =====================  ==========
limits, every queue with an open packet of D           258 of 272 taken       272, sent
descriptors, then its end of packet                    (288: 258 at Q = 8)
limits, drop at the (D + 1)th descriptor without end   ``DROP_LONG`` 0        1
errors, port takes while disabled                      34                     243 (219 at
                                                                              Q = 10)
mixed, busy phase (2 queues, fixed 200 cycles)         582 idle cycles with   pass, 1,096
                                                       a packet waiting,      beats in
                                                       longest 119            2,000
=====================================================  =====================  ==========

The whole bench set passes at Q = 4 on 7a22cb8 and 7981d32. At Q = 10 the
latency and banks runs fail as on the RTL before the mend, since they
assume the Q = 4 sizes; the sign-off runs them at Q = 4.

Busy queues, beats per cycle, 4 draws each, the fixed link alike on every
draw; the longest wait of a complete packet in cycles before the mend:

=================  ===========================  ==============
case               before (longest wait)        after
=================  ===========================  ==============
Q = 4, 2, fixed    0.3660 (119)                 0.5292
Q = 4, 2, random   0.392 to 0.400 (139 to 154)  0.561 to 0.563
Q = 4, 3, fixed    0.4640 (183)                 0.7958
Q = 4, 3, random   0.491 to 0.500 (197 to 219)  0.829 to 0.834
Q = 4, 4, both     1.0000                       1.0000
Q = 10, 2, fixed   0.1467 (80)                  0.1467
Q = 10, 4, random  0.300 to 0.312 (258 to 324)  0.331 to 0.335
=================  ===========================  ==============

One-line packets at Q = 10 over a fixed round trip of 100 cycles carried
9,962 to 9,964 beats in 20,000 cycles before and 9,998 to 10,000 after.

Throughput draws
----------------

``python3 scripts/throughput.py --jobs 3`` on 7a22cb8 with the bench of
7981d32, 7.1 minutes:

=======  ======  =====  =======  ===================  ===================
kind     size    draws  failing  worst                lowest rate
=======  ======  =====  =======  ===================  ===================
random   Q = 4   128    0        0 idle cycles        61.42 GB/s
random   Q = 10  128    1        3 idle cycles        61.41 GB/s
least    Q = 4   32     0        0 idle cycles        61.42 GB/s
least    Q = 10  32     0        0 idle cycles        61.42 GB/s
busy     Q = 4   24     6        3 late idle cycles   0.5292 beats a cycle
busy     Q = 10  24     0        0 late idle cycles   0.1467 beats a cycle
oneline  Q = 4   4      2        9,998 beats          0.49990 beats a cycle
oneline  Q = 10  4      2        9,998 beats          0.49990 beats a cycle
=======  ======  =====  =======  ===================  ===================

The 11 failing draws are in ``tb/throughput_misses.csv`` with their causes
and in *Verification*, section Throughput draws. On d8d39b3 2 of the 256
random-source draws idled (168 cycles at Q = 4 on the fixed link, seed 60,
in one dry spell with complete packets in every slice; 854 cycles at
Q = 10, seed 61); both pass on 7a22cb8.

Layouts
-------

===========================================  ========  =======  ===========
layout                                       SS setup  FF hold  utilization
===========================================  ========  =======  ===========
txg_req, outline of runs/054                 +35.6 ps  +9.9 ps  57.0%
txg_req, core 2,637 x 356 in the same die    +35.6 ps  +9.9 ps  55.4%
txg_top on it                                +6.0 ps   +8.4 ps  -
txg_top after the ECO round                  +6.4 ps   +8.4 ps  -
txg_top, flag counting the end being stored  -5.8 ps   +8.1 ps  -
===========================================  ========  =======  ===========

Slacks at the build period of 1,000 ps after extraction and the post-route
repair. The store's 8-bit counts and closing logic added 112 um2 of
synthesized cells (6,887.8 against 6,775.6 um2 with the SRAMs), which took
the request partition over its bound of 56% in the outline of runs/054. The
core now keeps two rows of margin to the die edge instead of four, so the
die (143.478 x 97.2 um), its pins and the SRAMs stay. The partition's tree
then reached 209.4 ps at SS against its share of 205 ps while its trunk used
346.8 of 380 ps; the shares trade within 585 ps, so they are now 370 and
215 ps. Two CTS runs with a tree skew target of 25 and 60 ps gave the same
latest arrival (207.3 ps) and were not kept.

Counting the end of packet being stored into the closing flag (a fix to the
one-cycle-old count) changed the request partition's netlist by a few
cells. On its layout the top's trunk balance reached 32.7 ps between
partitions (of 30) and the top stayed 5.8 ps short at 1.0 GHz after the ECO
round, so 7a22cb8 goes back to the older flag and the first layout, which
the flow rebuilt the same. The ECO rounds change 0, 0 and 5 cells.
