Incomplete packets hidden behind the framed one
===============================================

The workload run passed with the bench's default link, but other draws of the
link idled. With random round trips of 4 to 200 cycles and 512 credits, 20 of
64 draws at Q = 4 idled, by up to 37 cycles in 20,000. These are RTL runs of the bench,
built in the simulator without optimization (``make throughput``) or with it
(the 64-seed tables), at commits 7eb21b5 (before), f0cb5e4 and 0e5700a.

Cause
-----

When the framed packet ended, a slice took the packet to follow even when none
of its queues had a complete packet at that moment, and the framer then read
that packet's lines as they came. The slice's stream was held on it until its
last beat, so a packet of another queue of the same slice that completed
meanwhile waited behind it. Once all four slices held incomplete packets, the
arbiter started one of them and the stream waited for its missing line.
runs/003 found idle runs that begin this way.

Fix
---

The arbiter now gives each slice ``tx_incomplete_ok``, a registered flag that
is high while no other slice offers a complete packet and no packet of
another slice is being sent. The slice registers the flag again and offers an
incomplete packet only while it is high. Complete packets start as before,
and a packet to follow that may no longer start leaves the slice unframed for
a cycle. The flag of a west slice returns through the east slice's
feedthrough, so ``thru_in_back`` and ``thru_out_back`` grow to two bits. The
latency run gives 11, 11, 12 and 11 cycles as before, and all twelve runs pass.

The flag was first computed from the heads after this cycle and the next
select (f0cb5e4). The top's layout then missed 1,000 ps by 69.2 ps into the
flag's flip-flops and by 35.0 ps into ``mux_select``, whose nets the flag's
logic loaded, so the flag now comes from the arbiter's registers, a cycle
later (0e5700a). The top then routed at -0.4 ps, on the scan outputs of
slice 0, which the layout flow's scan stitching now mends (18acccd).

Three other rules for the flag were run on the same draws and not kept:

.. list-table::
   :header-rows: 1
   :widths: 49 17 17 17

   * - flag high while
     - Q = 4 random, 64 seeds
     - Q = 4 fixed, 64 seeds
     - workload, seeds 1 to 12
   * - no other slice offers a complete packet
     - 8 / 240
     - 45 / 183
     - 4 fail
   * - the same, the packet being sent not counted
     - 3 / 41 (a)
     - 16 / 53 (a)
     - not run
   * - no other slice offers a beat, no other packet goes on, and the slice's other queues hold no line
     - 11 / 39 (b)
     - 8 / 36 (b)
     - 7 fail
   * - no other slice offers a complete packet, and no packet of another slice goes on (kept, registered a cycle later since 0e5700a)
     - 7 / 147
     - 43 / 162
     - 1 fail

Entries are idle draws / idle cycles in the 20,000-cycle window from 4,000
cycles after the enable; (a) over 24 seeds, (b) over 16. The last column is
the default workload run (round trips of 100 to 200 cycles, 6,000 cycles
from 1,200 after the first beat) on seeds 1 to 12. The first rule fails that
run on the default seed with 35 idle cycles.

Result
------

Workload draws, 20,000 cycles from 4,000 cycles after the enable, 64 seeds
each, before the change and with the flag of f0cb5e4. Idle draws / idle
cycles:

===================================  ==========  ==========
link                                 before      f0cb5e4
===================================  ==========  ==========
Q = 4, round trip 4 to 200, random   20 / 428    7 / 147
Q = 10, round trip 4 to 200, random  18 / 386    13 / 190
Q = 4, 200 fixed, in order           27 / 155    43 / 162
Q = 10, 200 fixed, in order          38 / 947    46 / 799
===================================  ==========  ==========

The default workload run over 64 seeds idles on 9 before (134 cycles) and 10
with the flag of f0cb5e4 (170); seed 1, the bench's default, gives none
either way (61.42 GB/s), nor with the flag as kept.

``make throughput`` runs 16 random and 8 fixed draws at each size:

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - draws
     - before (7eb21b5)
     - flag of f0cb5e4
     - flag as kept (0e5700a)
   * - Q = 4 random
     - 4 idle, 88 cycles
     - 1 idle (seed 7, 19 cycles)
     - none
   * - Q = 4 fixed
     - 4 idle, 16 cycles
     - 3 idle (seeds 2, 3 and 5, 3 cycles each)
     - 4 idle (seeds 1, 2, 5 and 8, 1 to 4 cycles)
   * - Q = 10 random
     - 4 idle, 75 cycles
     - 1 idle (seed 14, 14 cycles)
     - 1 idle (seed 14, 14 cycles)
   * - Q = 10 fixed
     - 3 idle, 25 cycles
     - 7 idle (seeds 1 to 3 and 5 to 8, 3 to 93 cycles)
     - 6 idle (seeds 1 to 3, 5, 6 and 8, 3 to 93 cycles)

The eleven idle draws with the flag as kept are the rows of
``tb/throughput_misses.csv``. The worst, Q = 10 fixed seed 6, gives 61.13
GB/s at 960 MHz, or 63.70 GB/s at 1.0 GHz. At the first idle cycle of every
idle episode in those draws, with either flag, the bench's trace shows no packet that had been
complete for 30 cycles in any slice: the stream had started a packet whose
lines had not all arrived, and either waited for its late lines or found no
first beat at the next packet's start. In seed 6, five lines of a 21-line
packet arrived about 75 cycles after the other sixteen, so with the fixed
round trip they had been requested that much later.

What is open
------------

The store of complete packets grows only through idle cycles at the output,
because a line comes in and a beat goes out at most once per cycle. The draws
that still idle are those in which the store was still too small for the link
when the window opened, so full rate is not shown for every draw, and the
fixed in-order link at Q = 10 idles on more of these 8 seeds than before.
No rule of the flag was found that clears every draw; none that holds the
stream back on purpose to build the store was tried, because it would
lengthen the latency of a packet that arrives while the engine has other
work.
