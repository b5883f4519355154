Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who were given only the requirements and the plan. They worked concrete
cases through it step by step (area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards), recomputed its budgets, and reported only faults
that they could show with a failing case. The corrected plan was then reviewed
a second time by reading only, and those findings are R2-1 to R2-4. The clock
insertion split, derived again from the extracted trees, was reviewed in the
same way, and those findings are R3-1 to R3-5.

A fault is serious when it breaks function, throughput or a sign-off limit,
and minor otherwise. A test named ``+test=NAME`` is a run of the top-level
testbench. The Murphi models are run by ``make model``. Rows whose run needs a
routed level are covered from the first full layout pass on.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 33 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - With 32 queues of 24-line packets and a 400-cycle round trip, every
       ring fills with the next packet while the head packet still misses
       lines. Starting a packet on a full ring held the slice and the arbiter
       for about 130 cycles to send five beats.
     - serious
     - The ring-full start is removed, and packets start by the rule of DR-3.
     - ``+test=mixed``, ``model/pipeline.m``
   * - DR-2
     - Queue 0 gets a 2,048-byte buffer without end of packet, then 45
       one-line packets for queue 1 fill its FIFO ahead of queue 0's last
       buffer. Queue 0 held the stream waiting for a descriptor that could
       not arrive.
     - serious
     - A packet is read only once its end-of-packet descriptor is stored. A
       packet over R lines or D + 1 descriptors is dropped whole and counted,
       and Q is at most 10 so that R is at least 25. A shared slot pool for
       jumbo frames was not taken, because the requirements fix one ring per
       queue.
     - ``+test=limits``, which takes its packet sizes from R and D
   * - DR-3
     - An idle engine gets one 24-line packet whose lines return in order.
       Waiting for the whole packet sent its first beat at about cycle 34,
       against 12.
     - serious
     - A slice offers a packet once its head line is valid and its
       end-of-packet slot is known. The arbiter prefers complete offers, and
       ``tx_tvalid`` may drop inside a packet.
     - ``+test=latency``
   * - DR-4
     - Slice 0 holds a complete packet while slice 1 sends. A registered
       grant let the head loop advance a line with nowhere to put it, and an
       unregistered one put a 350 um path through three partitions into the
       one-cycle head loop.
     - serious
     - ``tx_tready`` is registered at every slice, which has a two-entry skid,
       a four-line FIFO after the read register and one registered stall in
       the head loop. A slot is freed when its line leaves the read register.
     - ``+test=backpressure``, ``model/pipeline.m``
   * - DR-5
     - A gap-free stream of 1,500-byte packets reads 60.0 GB/s at 960 MHz,
       below the 61 GB/s goal, because the last beat of each packet is
       partly empty.
     - serious
     - The workload uses 64-byte aligned buffers of whole lines on all queues
       and slices, measures a steady-state window and prints its idle cycles.
       The 1.0 GHz revision has its own goal of 64 GB/s.
     - ``+test=workload``
   * - DR-6
     - Tags 0x00A to 0x011 are outstanding at a core reset. After it, queue 0
       reuses tag 0x00A and the old response fills the new slot. Credits were
       lost or counted twice.
     - serious
     - At a core reset the link controller discards earlier responses, sends
       nothing for 16 cycles after the release and advertises credits again
       from zero (*Integration notes*, Resets).
     - ``+test=core_reset``, ``+test=resets``, ``model/link.m``
   * - DR-7
     - Beat 5 of a 20-beat packet waits on ``tx_tready`` at a core reset. The
       beat vanished without a handshake, no ``tx_tlast`` followed, and the
       next packet was appended to the open frame.
     - serious
     - At a core reset the transmit pipeline drops an open packet, and the
       testbench's sink checks it.
     - ``+test=core_reset``
   * - DR-8
     - ``ENGINE`` is written to 1 with 20 reads outstanding. Their responses
       carry engine 0, are dropped, and their queues hang. Both engines also
       leave reset with the same number.
     - serious
     - ``ENGINE`` can be written only while the engine is disabled and idle,
       and otherwise the write ends with ``apb_pslverr``. Software gives the
       engines distinct numbers before enabling them.
     - ``+test=engine``
   * - DR-9
     - The framer reads banks 0 to 3 in turn while a bank-0 line arrives every
       cycle. A two-line write buffer stayed full, and the head passed slots
       whose reads had yielded.
     - serious
     - The write buffer holds three lines. A read yields only when every
       pending write needs its bank, and the yield is predicted one cycle ahead
       into the registered stall.
     - ``+test=banks``, ``model/pipeline.m``
   * - DR-10
     - The H2D bus and about 100 other nets need about 630 tracks in the
       middle channel, which has about 520.
     - serious
     - Each west slice carries its neighbour's H2D bus on its feedthrough,
       with pins at the same heights on both edges. The middle channel
       carries control only. Interleaving the slice's pin bands brought a
       trial global route of the slice from 633 to 201 overflowed tracks
       (runs/002-first-layouts.rst).
     - global route of the top, no overflow in the channels (runs/013,
       runs/041, runs/042)
   * - DR-11
     - Counted flops give about 6,000 um2 of cells per slice, 59 to 62%
       utilization in the first outline against 52%, and 59% in ``txg_req``
       against 54%.
     - serious
     - Outlines are derived from the cell and SRAM area, set from the first
       synthesis and fixed at RTL freeze. The slice is now 250.8 x 167.9 um,
       and the request partition 143.478 x 97.2 um.
     - utilization script on each routed level: slice 52.4% (runs/042,
       runs/043), request partition 55.9%
   * - DR-12
     - Every SRAM input needs 50 ps of hold, and a flop launches in about
       33 ps at FF. Hold repair put 2 to 7 buffers on each of some 9,000
       inputs, about 44,000 in all, at the crowded pin edges.
     - serious
     - Each SRAM is clocked from a tap about 45 ps early, and the HB delay
       cells are allowed.
     - hold-buffer count of each level (658 in the first routed request
       partition, runs/002-first-layouts.rst; 1,944 in a slice and 435 in
       the request partition, runs/042; 4,930 at the top once its hold is
       repaired on the extracted routes, runs/044)
   * - DR-13
     - With only queues 0 and 4 active, the generator writes address-table
       bank 0 every cycle, and a retry waits without bound.
     - minor
     - A reissue's read takes the bank, and the generator waits that cycle.
     - ``+test=retry``, ``model/link.m``
   * - DR-14
     - The head of the queue being framed lies inside the packet being sent,
       so the next packet of that queue was chosen on the current one's
       lines.
     - minor
     - For that queue the scheduler looks past the current packet's end.
     - ``+test=mixed``, ``model/pipeline.m``
   * - DR-15
     - One queue alone at R = 32 and a 200-cycle round trip reaches about 16%
       of line rate, and one-line buffers run at half rate.
     - minor
     - None in the design, because both limits follow from the ring size and
       the single-port store. The specification states them and the round
       trip, and the workload keeps to them. At the build value Q = 4
       (R = 64) one queue reaches 32%.
     - ``+test=workload``
   * - DR-16
     - About 9,130 slice flops do not fit eight chains of 1,100.
     - minor
     - The chain count of each level follows from its synthesized flop count.
       The first synthesis gave the slice about 12,900 flops
       (runs/001-queue-count.rst), so it has 12 chains, the request
       partition 7 and the top 8, 63 in all.
     - scan shift simulation through every chain
   * - DR-17
     - A zero-length descriptor with end of packet left its packet without an
       end.
     - minor
     - It becomes a mark record that sets end of packet on the last allocated
       slot (see R2-1). A zero-length descriptor without end of packet and an
       empty packet are dropped and counted.
     - ``+test=limits``, ``+test=errors``
   * - DR-18
     - A gated slice tree from the middle of its west edge takes 280 to 320 ps
       at SS and the trunk to the farthest slice about 240 ps, which the
       first split of the 595 ps did not allow.
     - minor
     - The split was 250 ps for the trunk, 310 ps for a partition tree and
       35 ps of margin. No trunk met its 250 ps in four attempts, and the
       split was derived again from the extracted trees (R3-1 to R3-5).
     - flat timing script (``make measure-flat``, ``make measure-flat-eco``),
       which judges each partition's trunk, tree and skew share
   * - R2-1
     - An aligned 2,048-byte buffer fills all 32 slots of a ring at Q = 8. A
       zero-length end-of-packet descriptor after it needed a 33rd slot, and
       the queue hung.
     - serious
     - The zero-length end-of-packet descriptor becomes a mark record, which
       uses no slot, no ring credit and no read.
     - ``+test=limits``, which builds the case from R. At Q = 4 it is a
       4,096-byte buffer of 64 lines followed by a zero-length end-of-packet
       descriptor.
   * - R2-2
     - Descriptors A, B and C form one packet, and A is taken before a core
       reset. After the reset, B and C would be sent as a valid frame.
     - serious
     - The core-reset rule covers the descriptor source, which withdraws a
       pending descriptor and starts each queue again at a packet's first
       descriptor.
     - ``+test=core_reset``
   * - R2-3
     - The 61 GB/s goal at 960 MHz passes with about 0.7% idle cycles. The
       1.0 GHz revision needs exactly 64 GB/s, and an ECO cannot remove an
       idle cycle.
     - serious
     - The workload must show no idle cycle in its steady-state window before
       the netlist is frozen.
     - ``+test=workload`` and the sign-off goal
       ``bench_stream_idle_cycles`` (at most 0). The default run has no idle
       cycle at Q = 4 (61.42 GB/s); ``make throughput`` runs 128 other draws
       of the link and the descriptor source, and none idles (runs/054).
   * - R2-4
     - Nothing before the freeze showed that 1.0 GHz could be reached within
       the ECO limits (3% of instances, no flop added).
     - serious
     - Every level is built against 1,000 ps (``CORE_PERIOD_PS``) and signed
       off at 1,041.7 ps, and the netlist is frozen only when analysis at
       1,000 ps shows that the remaining violations fit the ECO limits.
     - placed and routed timing runs at 1,000 ps, recorded in ``runs/``
   * - R3-1
     - With the split derived again from the built trees (slice 320 + 265 +
       10 ps, request partition 370 + 205 + 20 ps), a trunk padded until every
       register meets the latest slice's (316 + 256 = 572 ps) needs 375 ps to
       the request partition, over its 370 ps.
     - minor
     - The request partition's trunk gets 380 ps and its margin 10 ps, each
       partition's trunk and tree trade only within 585 ps, and the balance
       target is the skew split, not one arrival.
     - flat timing script, split lines of each mode and corner
   * - R3-2
     - The revision may resize clock buffers, and the budgets leave 4 to 6 ps
       on the slowest trunks and trees. Nothing measured the revision.
     - serious
     - The ECO rounds keep every clock tree cell, the ECO configurations
       keep ``clock_tree`` frozen, and the revision's flat timing judges the
       same budgets.
     - ``make measure-flat-eco``, the ``frozen`` check of each ECO run
   * - R3-3
     - The SRAMs are clocked about 45 ps ahead of their registers and are
       left out of the skew. Counted with the registers, the spread exceeds
       100 ps.
     - serious
     - None in the layout. The lead is the hold fix of the SRAM inputs, so it
       is intended skew, and the skew limit is applied to the registers.
       Under the strict reading the spread is a known miss, listed with its
       figure in the integration notes.
     - flat timing script, SRAM and register arrival line
   * - R3-4
     - Only the base at SS in functional mode was measured, and the skew
       split (50 ps in a partition, 30 ps between partitions) was not judged.
     - serious
     - The flat timing script judges insertion, flat skew, each partition's
       register skew and the spread of the partitions' earliest registers,
       in both modes at SS and FF, for the base and the revision, and fails
       on a miss.
     - ``make measure-flat``, ``make measure-flat-eco``
   * - R3-5
     - The plan said that the clock tree uses LVT, while the trunk is built
       of SLVT inverters.
     - minor
     - The plan names the SLVT trunk as the exception, counted in the top's
       SLVT share.
     - SLVT share script (``make measure``)
