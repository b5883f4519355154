Verification
============

The testbench ``tb/txg_tb.sv`` (module ``txg_tb``) checks ``txg_top`` at its
ports against *Interface and registers*. It instantiates the design once as
``dut``, with no parameter overrides, and surrounds it with models of the
link controller, the descriptor source, the transmit pipeline and an APB
master. Every model follows the rules of that page, and every check is made
from what is seen at the ports. The bench never looks inside the design.

Running the bench
-----------------

Build the bench with Verilator from the project root, then choose a run with
``+test=NAME``:

.. code-block:: sh

   verilator --binary --timing --top-module txg_tb rtl/txg_pkg.sv -y rtl -y rtl/models tb/txg_tb.sv
   obj_dir/Vtxg_tb +test=workload +period_ns=1.041667

The same sources run in the team's simulator (see ``tools/``).

=====================  =====================================================
plusarg                effect
=====================  =====================================================
``+test=NAME``         selects one of the twelve runs below (default workload)
``+period_ns=P``       ``core_clk`` period in ns (default 1.041667)
``+seed=N``            seeds the bench's own random streams (default 1)
``+trace_idle``        prints the state of the engine at each idle cycle of
                       the workload window
``+rtt=MIN:MAX``       the workload's round trip window in cycles (default
                       100:200); with MIN equal to MAX every read is
                       answered after that many cycles, in request order
``+credits=N``         the workload's credit pool (default 512)
``+warmup=N``          starts the workload window N cycles after
                       ``CTRL.ENABLE`` is written (default 1,200 cycles
                       after the first beat)
``+window=N``          length of the workload window (default 6,000 cycles)
``+source=NAME``       the workload's descriptor source: ``least`` (default)
                       feeds the least-loaded queue, and ``random`` tops
                       every queue up to six waiting descriptors every 16
                       cycles and presents the waiting descriptors of all
                       queues in random order, each held until taken
=====================  =====================================================

``apb_clk`` has a 10 ns period and starts 3.37 ns after time zero, so its
edges drift against ``core_clk``. A run prints its progress with the core
cycle in brackets, and its last line is ``BENCH PASS``. The first failed
check prints ``BENCH FAIL`` with the reason, cycle and time, and stops the
run with ``$fatal``. A watchdog ends every run after 40 to 160 us of simulated
time. All twelve runs take about 13 s of processor time together.

The bench draws its random numbers from its own generators, so a run is
repeatable in any simulator for a given seed. Until ``core_rst_n`` has been
seen low at a ``core_clk`` edge, no output is judged, so the design can
start from any state.

Models
------

=====================  =====================================================
model                  behaviour
=====================  =====================================================
link                   Takes D2H reads and answers each on H2D after a
                       delay drawn from a window of at least 4 cycles. Each
                       answer gets its own cycle inside the window, so that
                       the round trip never exceeds the window and at most
                       one response is sent per cycle. Line data is a
                       function of the byte address. It can answer with
                       retries (random, or several in a row on one tag),
                       send responses for another engine and stray data for
                       idle queues, hold all answers and release them in
                       order, one per cycle, and favour one SRAM bank of one
                       slice. It returns a pool of credits on
                       ``d2h_crd_rtn`` and one more for every read.
descriptor source      Presents the descriptors of up to four packets of
                       different queues interleaved (of every queue with
                       ``+source=random``), never drops
                       ``desc_valid`` while waiting, and puts noise on the
                       reserved bits and on ``desc_data`` while idle.
stream sink            Drives ``tx_tready`` always high, at random, or with
                       long stalls, and checks every beat taken.
APB master             Runs in ``apb_clk`` and checks each access. It
                       samples the engine's outputs at the edge and drives
                       its own 0.5 ns after it, so that a zero-delay
                       netlist takes them at the next edge whatever the
                       simulator's order of events.
engine model           Applies the drop rules to every descriptor taken and
                       keeps, per queue, the packets expected on ``tx_*``,
                       the lines expected on D2H and the expected counters.
=====================  =====================================================

After a core reset the models follow the integration rules. The link drops
every read made before the reset, returns no credit or response until 16
cycles after the release, and starts its credits from zero. The source
withdraws the waiting descriptor and starts each queue again at the first
descriptor of its packet. The sink drops an open packet.

Checks
------

These checks run in every cycle of every run once the core reset has acted.

=====================  =====================================================
interface              checks
=====================  =====================================================
D2H                    A credit is held for every read. The address is line
                       aligned. ``d2h_tag[11:10]`` is the ENGINE value. A
                       tag is not reused while its read is outstanding. A
                       reissue repeats the address of its tag. A new read
                       is the next unread line of the queue named by the
                       tag, in descriptor order, with ring indexes in ring
                       order. No packet starts while ``CTRL.ENABLE`` is
                       clear. No new line is sent while a retry has waited
                       more than 32 cycles, and no retry waits for more
                       than 1,024 reissues of other tags.
stream                 Each beat continues the open packet or starts the
                       next packet of some queue, byte for byte, with
                       ``tx_tkeep``, ``tx_tlast`` and ``tx_tdest`` exact and
                       zero bytes where ``tx_tkeep`` is low. A beat and
                       ``tx_tvalid`` hold until ``tx_tready`` takes them.
arbitration            A packet that still misses a line when its first beat
                       appears starts only while no other slice offers a
                       complete packet. A slice is taken to offer one when
                       a single packet of two lines or more waits in it, its
                       last line arrived at least 30 cycles earlier, and the
                       slice has ended no packet for 30 cycles.
reset                  ``desc_ready``, ``d2h_valid`` and ``tx_tvalid`` are
                       low from the first ``core_clk`` edge with the reset
                       asserted to 4 cycles after the release.
APB                    Every access ends within 10 ``apb_clk`` cycles,
                       ``apb_pslverr`` is as expected, the read data of a
                       failed read is zero, and ``apb_pready`` is low from the
                       fourth ``apb_clk`` edge of the APB reset.
=====================  =====================================================

At the end of each phase the bench waits until every packet has left and
every credit is back, then reads ``STATUS`` (IDLE set, the credit count
equal to the bench's own count) and all seven counters, which must match
exactly. It then clears them with a write of random data.

Runs
----

The findings named below are those of *Design review*.

.. list-table::
   :header-rows: 1
   :widths: 12 36 36 12

   * - run
     - drives
     - checks
     - covers
   * - workload
     - All 16 queues kept backlogged with packets of aligned whole-line buffers of 2 to 8 lines, a round trip of 100 to 200 cycles, 512 credits and ``tx_tready`` high.
     - ``FIGURE stream_gbps`` and ``FIGURE stream_idle_cycles`` over 6,000 cycles starting 1,200 cycles after the first beat. Every cycle of the window carries a beat, so an idle cycle fails the run (the sign-off goal on ``stream_idle_cycles`` also holds it at 0). ``FIGURE request_idle_cycles`` gives the window's cycles without a read request. All drop and retry counters stay zero. The slice's sign-off configurations run it on a fixed in-order round trip of 200 cycles with 400 credits, seed 6, over 20,000 cycles from 4,000 cycles after the enable (``+seed=6 +rtt=200:200 +credits=400 +warmup=4000 +window=20000``), where the slice's pick order shows in idle cycles.
     - DR-1, DR-5, DR-15
   * - latency
     - An idle engine, with the link holding every read until all reads of the packet are in, then answering in order, one per cycle. Then nine trials in which ``tx_tready`` is low behind a two-line packet of slice C, a packet of the queue under test gets every line but one, and slice B (next after C in the round-robin) offers a two-line packet without its second line. The held line comes after the slice has stopped for the stream, with 8 to 10 lines ahead of it (nine fill a stopped slice), on every local queue and at several ring indexes, once on the packet's last line. Last, for each slice in turn, ``tx_tready`` is low behind a four-line packet of slice C, and a three-line packet without its third line waits in the slice's stream buffer behind a one-line packet of the same queue, its second beat offered. The one-line packet and then a 48-line packet of slice C are sent, and slice B completes a two-line packet meanwhile. Then, for each slice in turn, ``tx_tready`` is low while a 48-line packet of one queue (C) is framed, and the first of three lines of a packet of another queue (A) of the same slice arrives, so the scheduler takes that incomplete packet as the one to follow. Ten cycles after ``tx_tready`` rises, both lines of a packet of a third queue (B) of the slice arrive. Last, for each slice in turn, ``tx_tready`` is low behind a complete 40-line packet of slice C, a two-line packet of local queue 0 is framed and the next packet of that queue gets two of its three lines, so that the scheduler looks past the framed packet at an incomplete one, and then a two-line packet of local queue 2 completes. Last, over a link that answers every read 20 cycles after it, in order, with 512 credits: a packet of R lines of slice 0 starts without load and waits for its line R/2, which the link holds; a packet of R/2 + 4 lines of slice 1 takes the slots in use over R, so the load and the start-up wait begin; the held line comes in the cycle after that packet's last read, so the first packet drains the slots in use back to R or fewer, and six one-line packets of slice 2 follow, one every 7 cycles.
     - The first beat is on ``tx_*`` at most 12 cycles after the first line, for a one-line packet, a 24-line packet, a 24-line packet at offset 17 and a 20-byte packet. In each trial the packet completed during the stall goes ahead of slice B's, which the arbitration check judges. In the last trials slice B's packet goes ahead of the incomplete one, although the slice under test comes first in the round-robin after C, so the complete flag of a packet that waits behind another in the stream buffer must stay clear. In the trials within one slice, B's packet completes at least 16 cycles before the last beat of C's packet (36 in the run), which leaves margin for the one or two cycles the scheduler needs to see it complete. B's packet leaves before A's packet starts, and A's packet is whole once its other lines arrive. In the trials on the framed queue's next packet, that packet does not start while slice C offers a complete packet, so local queue 2's packet leaves before it. In the last trial the next packet starts at most 20 cycles after the later of the held packet's last beat and 15 cycles after the last read, since the start-up wait ends once the reads have stopped for 15 cycles in a row, whether the load lasts or not (*Interface and registers*, section Stream).
     - DR-3
   * - retry
     - Single retries (12%), then a storm (50%, with tags retried up to 24 times running, and backpressure), then about 110 held reads answered with retries in consecutive cycles, then retries with one credit returned about every 25 cycles. Last, a read held on every one of the 1,024 slots, each tag then retried six times over a round trip of 4 to 10 cycles while credits come back at 30% of cycles.
     - Order and data stay exact, every retry is reissued with its own tag and address, and ``RETRIES`` is exact. In the last phase almost every tag waits in the retry queue at once, so a retry waits close to the bound of 1,024 reissues, and any unfair pick inside or between retry groups exceeds it. The longest wait is printed and must be at least 500.
     - DR-13
   * - errors
     - Bad addresses (unmapped, unaligned, high bits set) and writes to STATUS and ID. Descriptors for queues 16 to 63. Responses for other engines, some on live slots. Stray data for idle queues, then a held sweep (see backpressure) over every queue, answered in ring order. A response for another engine in every cycle for 65,540 cycles. With the engine disabled, 4 more one-line packets for queue 6 than the port can take, then one for queue 7.
     - ``apb_pslverr`` with zero read data and no change. ``DROP_QUEUE``, ``DROP_ENGINE`` and ``DROP_STRAY`` exact, and later packets whole. Stray data never makes a slot look written. ``DROP_ENGINE`` stops at 0xFFFF. With the engine disabled, the port takes exactly the store's free words, the generator's head and the two entries of the input stage (243 descriptors at Q = 4, 219 at Q = 10), after which ``desc_ready`` stays low and queue 7's descriptor waits. ``STATUS.IDLE`` stays set.
     - DR-2
   * - limits
     - A pool of 2,047 credits. Packets of R + 1 lines (three buffers, one buffer at offset 63, a length of 0xFFFF), of D + 2 and D + 4 descriptors, too long at the second buffer, zero-length descriptors inside a packet, and empty packets. The longest legal packets: R lines in D + 1 descriptors, R lines in D buffers and a zero-length end, R lines at offset 63. A 2,048-byte buffer ended by a zero-length descriptor. Then, on every queue, a packet too long in lines at its second buffer with two more descriptors to discard, first with the engine disabled behind a stored packet and descriptors of four queues interleaved, then on an idle queue, followed by D + 2 descriptors and by a packet ended with a zero-length descriptor. Then D + 1 one-line descriptors without end of packet on queue 5, the rest of that packet and a packet of D + 1 descriptors. Last, every queue is given an open packet of D one-line descriptors, one descriptor of each queue in turn, and then its end of packet, back to back, and then one more packet of two lines.
     - ``STATUS`` shows 2,047 credits. ``DROP_LONG`` and ``DROP_EMPTY`` exact, no line of a dropped packet is read, and later packets of the queue are whole. The 2,048-byte packet ends with ``tx_tlast`` on beat 32 and its queue goes on. Every queue drops what is stored behind a complete packet and what is stored on its own, and a queue that discards leaves the other queues' descriptors alone. ``DROP_LONG`` counts queue 5's packet before its end of packet arrives, and the packet of D + 1 descriptors is sent. All 4Q(D + 1) descriptors of the open packets are taken and their 4Q packets sent; at Q = 4 and 8 this fills every word of the store before any packet is complete, and a queue that it closes takes its next packet.
     - DR-2, DR-17
   * - core_reset
     - Traffic with retries and backpressure. A core reset right after descriptor A of a three-descriptor packet is taken, with APB accesses during the reset and one in the first ``apb_clk`` cycle after it. A second reset of minimum length during a retry storm, after which the link returns no credit for 400 cycles while the engine is already enabled.
     - The source starts again at A, and the stream holds A, B, C, never B, C. Accesses in reset end with ``apb_pslverr``. The first access after the release either fails and changes nothing, or works. Registers and counters are back to reset values, and traffic after each reset is exact.
     - DR-6, DR-7
   * - apb_reset
     - Traffic, then APB resets of minimum length cutting a read and a write, an APB reset between accesses, and ENGINE writes (1 to 2) cut in each of their first four cycles.
     - Core traffic is unharmed, CTRL and ENGINE keep their values, the first access after each reset works, and a cut ENGINE write leaves 1 or 2.
     - reset of one domain
   * - resets
     - A random start with both resets high, then both together at minimum length. Each reset alone and both in either order, in traffic. Then an ENGINE write (1 to 2) with the APB reset, the core reset or both asserted in each ``apb_clk`` cycle of the transfer. Last, pairs of back-to-back accesses with the core reset asserted at steps of 1.7 ns from 30 ns before the end of the first to 12 ns after it.
     - Reset values of every register, the reset rule for the outputs at minimum lengths, and traffic after each reset. In the sweep, ENGINE reads 1 or 2 after an APB reset, 0 after both, and 0 after a core reset that ended the write with ``apb_pslverr``. A second access of a pair whose setup edge comes after the reset is asserted ends with ``apb_pslverr``, whether the APB side first sees the reset while idle, while the first acknowledge is still high, or while requesting.
     - minimum lengths, crossing
   * - engine
     - ENGINE writes while enabled, while disabled with reads held, and while disabled and idle with packets stored. Responses with the old number, some on live slots.
     - ``STATUS.IDLE`` reads 0 while disabled with reads held. ``apb_pslverr`` and the old number while enabled or busy. A write while disabled and idle works, and later tags carry the new number. ``DROP_ENGINE`` exact.
     - DR-8
   * - banks
     - First, for each slice in turn, a 48-line packet of local queue 0 is read while ``tx_*`` runs, and the 64 lines of local queue 1 arrive one per cycle, its last line first, with their banks in step with the reads. Each slice starts its lines one cycle later than the one before, so that in one of them every line meets a busy bank and waits in the write buffer. The rings of local queues 2 and 3 then get their lines in ring order, one every four cycles, each packet's first line last, so that a first slot that a parked line marked as written makes its packet look complete before that line comes. Next, for each slice and each of its banks, local queues 0 and 1 hold 16 one-line packets each, which the framer reads in turn, one a cycle, while the lines of that bank of local queues 2 and 3 arrive back to back, and then the same with the roles of the two pairs swapped, so that the parked lines cover both halves of the slot numbers. After that, for each slice in turn, its queues busy, with the link answering lines of one bank of that slice back to back and changing bank every 48 cycles.
     - A slot that a waiting line marks as written too early sends stale data, which the stream check rejects. Nothing lost or reordered. With lines of one bank against one-line packets, the framer must give way whenever its next read needs the bank that fills the write buffer, also right after a one-line packet, or a line is lost and the run does not drain.
     - DR-9
   * - backpressure
     - Ring sweeps first: every queue is given one ring of packets of 1, 2, 3 or 12 lines at random offsets (2 lines after a 1-line packet, and 12 lines after a 4-line packet), with ``tx_tready`` low until all lines are in, then high. A held sweep of 1-line packets, each ended by a zero-length descriptor, follows, in which the link holds every read until all R lines of every queue are requested and then answers them in random order. A second held sweep answers them in ring order, one line of each queue in turn every two cycles, so that every queue gets a line every 32 cycles. Then ``tx_tready`` low until every slice holds complete packets, then high. Then 220 packets on all queues, ``tx_tready`` at 50% with stalls of 50 to 400 cycles, and 3% retries.
     - Packet starts and ends fall on every ring index, with data exact. In the held sweeps a slot that looks written before its new line arrives would send stale data, which the stream check rejects. In ring order every head waits at its next slot before the line comes, so a slot still valid from the last lap is read early. While every slice holds a complete packet of two lines or more, grants rotate over the slices. AXI hold rules, no interleaving, order and data exact.
     - DR-4
   * - mixed
     - Three rounds of random traffic with random offsets and lengths, unknown queues, empty and over-long packets, retries and storms, injected responses, gaps on the descriptor port, backpressure, and ``CTRL.ENABLE`` cleared for 300 cycles. Then 250 packets of up to 24 lines over round trips of 4 to 200 cycles, fed so that fewer than R - 24 lines are in the engine, which keeps it below the load threshold, so that packets start before their last line on rings that wrap many times. Last, two busy queues on two slices, each with four packets of 16 lines waiting, over a fixed round trip of 200 cycles with 512 credits, so that the engine is under load while the stream runs dry between packets, watched over 2,000 cycles from 1,000 cycles after the phase starts.
     - Everything above, with exact counters. In the light-load phase a slot that still looks written from its last use sends stale data, which the stream check rejects. In the busy phase the stream must not idle between packets while a complete packet has waited over 12 cycles.
     - DR-14

Throughput draws
----------------

``make throughput`` runs the workload over other draws of the link, of the
descriptor source and of the load. It builds the bench at Q = 4 and, from a
copy of the RTL with the package changed, at Q = 10, and runs eight draws at
a time. Each draw runs from its own seed, seeds 1 up.

=======  =====  ====================================================  =====
kind     draws  drives                                                fails
=======  =====  ====================================================  =====
random   256    ``+source=random``, 64 draws of each link at each     an idle cycle in the window
                size: round trips of 4 to 200 cycles with 512
                credits (``+rtt=4:200``), and a fixed round trip of
                200 cycles answered in order with 400 credits
                (``+rtt=200:200 +credits=400``)
least    64     ``+source=least``, 16 draws of each link at each      an idle cycle in the window
                size
busy     48     ``+busy=K`` for K = 2, 3 and 4, both links with 512   an idle cycle between packets while a
                credits, 4 draws of each at each size                 complete packet has waited over 12 cycles
oneline  8      ``+oneline +rtt=100:100 +credits=512``, 4 draws at    fewer than 9,999 beats in the window
                each size
=======  =====  ====================================================  =====

The window of the random, least and oneline draws is the 20,000 cycles from
4,000 cycles after the enable. The busy draws keep only K queues busy, on K
slices, each with four packets of one 1,024-byte buffer (16 whole lines)
waiting, and watch the 12,000 cycles from 2,000 cycles after the enable. A
few busy queues cannot fill the stream, so the busy draws print
``FIGURE busy_beats_per_cycle`` and ``FIGURE busy_late_cycles`` (idle cycles
with a complete packet waiting) and fail only on the second. The port takes
at most one descriptor every two cycles, so one-line packets run at half
rate at best, and ``FIGURE oneline_beats_per_cycle`` must reach 0.5 less one
beat over the window.

A draw also fails when it prints no figures of its kind, crashes, exits
with an error or runs for more than 600 s, and the script fails when any
draw fails. It prints a table of draws, failing draws, the worst draw and
the lowest rate of each kind and size, and each run's log and
``results.csv`` are in ``build/throughput``. The bench is compiled at -O1,
except the C++ of its test sequence, which is compiled without
optimization because the compiler takes minutes over it.

On the RTL and bench of runs/056, 371 of the 376 draws meet their rule
and 5 miss it. They are listed with their causes in
``tb/throughput_misses.csv``: the script fails when any other draw fails and
when a listed draw meets its rule, so that the list stays true.

- busy, Q = 4, random link, 2 queues (seeds 1, 2, 4) and 3 queues (seed 2):
  1 idle cycle each, after a complete packet waited 13 cycles. The slice's
  look past the framed packet is registered, so a packet of the same queue
  that completes shortly before the framed one ends follows it a cycle
  late. Seeds 1 and 2 and the 3-queue seed were traced to this on the
  bench of runs/055; seed 4 shows the same signature and was not traced.
- oneline, Q = 4 (seed 3): 9,997 beats in 20,000 cycles. A load slot of the
  descriptor store is lost while no queue needs a load, which leaves a gap
  of 4 cycles in the reads that the port's half rate never makes up.

The other kinds meet their rules on every draw: the 256 random draws and
the 64 least-loaded draws run without an idle cycle in their windows, the
other busy draws (fixed link, 4 queues, and every draw at Q = 10) never idle
with a complete packet waiting, and the other one-line draws carry 9,999 or
10,000 beats. Among the random draws at Q = 10, seed 44 idles for 3 cycles
when the start-up wait may end on 15 cycles without a new read counted over
the whole load instead of in a row (*Interface and registers*, section
Stream), so the set fails on that rule. Which busy and one-line draws miss
moves with the bench's timing: the APB master's drive half a nanosecond
after the edge (runs/056) moves the register accesses in time and changed
the set. The
rates are in runs/056.

``+trace_idle`` prints the open packet and the complete packets of each
slice at every idle cycle of the window, so that you can trace a draw that
idles.

Known gaps
----------

Only ``DROP_ENGINE`` is driven to saturation, because it is the one counter
that the bench can step in every cycle. An event and a clearing write in the same cycle are not arranged, because the
bench does not know in which ``core_clk`` cycle a write lands. A zero-length
descriptor without end of packet is never sent to a queue that is
discarding the rest of an over-long packet, because the specification does
not say which counter it goes to. Stray data is sent only to queues that
carry no traffic, so that no allocation can be on its way to the same slot.

The specification leaves free the order in which waiting retries are
reissued, so the bench checks only the bound of 1,024 reissues of other tags.
A design that changes which retry goes first after an idle retry queue, or
where a retry group starts after a reset, passes. The same holds for the
choice among the queues of one slice, which the bench sees only through
rotation over slices. Rotation is judged only when every slice has held a
complete packet of two lines or more for 30 cycles. A slice can miss its
turn with one-line packets, and a complete flag that is late by a cycle or
two changes a grant only if the decision falls in that cycle. The
arbitration check judges only slices with a single packet waiting, so a
wrong flag on a packet that follows another of its own slice passes, and
so does a slice that picks its next packet before that packet's first line
has arrived, because the order of the queues of one slice is free. The order
in which the request generator starts packets of different queues is free as
well. The bench sees it only through the idle cycles of the workload run,
which an unfair order causes in some traffic draws but not in others.

Surviving mutants
-----------------

The sign-off runs of the frozen RTL (runs/045) left the mutants below alive.
The last column gives the result of the present bench. It was reproduced with
the mutant-capable benches built from the mutated netlists of those sign-off
runs and selected with ``+signoff_mutant=N``, not by a new sign-off run. The
same benches pass every run without a mutant, and so does the plain RTL.
The sign-off command's own runs of bench, coverage and mutants on commit
b7ce29c, which has this bench, drew the same mutants and caught 27 of 30 and
20 of 20 in the slice, 28 of 30 and 20 of 20 in the request partition, and
28 of 30 and 18 of 20 at the top (90%, 100%, 93%, 100%, 93% and 90%).

With the start flag (0e5700a) the slice's draw changed, and its sign-off
runs (runs/052) caught 25 of 30, below the bar of 26, and 19 and 20 of 20 in
control logic; the request partition's caught 27 and 28 of 30 and 20 of 20.
With the top's reserve (d27145a) a late line no longer costs an idle cycle,
so the workload no longer catches the slice's mutants that only delay a
start, and the slice's function run of bench, coverage and mutants on a
clone of f690b73 with the present bench caught 25 of 30 (runs/054). The
light-load phase of the mixed run catches the valid bit that is never
cleared, and the trials on the framed queue's next packet catch
``past_complete`` stuck at 1. The slice's rows below give the survivors of
that run; the slice's sign-off runs of runs/055 left the same five. The
request partition's RTL changed in runs/055, so its draw changed: its runs
caught 26 of 30 and 20 of 20 once the limits run asked a closed queue for a
packet again (23debd2), and 25 of 30 before that, with the reopen path of the
closing rule alive. Since bdd1eab the banks run answers each slow packet's
first line last, which catches the write buffer's decode mutant: the
slice's function run on that bench caught 26 of 30 and 19 of 20 (runs/057).
Most mutants that survive change only what the specification leaves free, or
are equivalent to the design; the rows below say which, and which are caught
only outside the sign-off benches. ``make prove-mutants`` runs the formal proofs named
below on the frozen RTL (about 11 minutes on one core), and each proof fails
on a broken copy of the RTL. The equivalence checker decided none of these
mutants within its budget.

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - level
     - survivor
     - present bench
   * - txg_slice
     - ``txg_slice_sched.sv:161``, ``past_complete`` stuck at 1 in the complete flag of the framed queue
     - Caught by latency, in the trials on the framed queue's next packet: that packet starts while slice C offers a complete packet, ahead of local queue 2's complete packet.
   * - txg_slice
     - ``txg_slice_sched.sv:199``, bit 3 of ``offered`` stuck at 0 in the pick of any packet after the last choice
     - Survives. Queue 3 of the slice starts an incomplete packet only when no lower queue offers one, which changes only the order of the slice's queues.
   * - txg_slice
     - ``txg_slice_framer.sv:380``, bit 3 of ``packets_ahead`` stuck at 0
     - Equivalent, proved. ``formal/framer_ahead`` (k-induction, 2 s) bounds ``packets_ahead`` to 7 under the head loop's timing, which ``formal/slots_framing`` (3 s) proves of ``txg_slice_slots``. A limit of 6 fails at step 8, so the bound is reached. ``make prove-mutants`` passes on the present RTL.
   * - txg_slice
     - ``txg_slice_sched.sv:136``, bit 339 of ``after_found`` inverted
     - Survives. The look past the framed packet is wrong while the head is at ring index 19. This changes which packet of the slice goes next, which section Stream leaves free, and delays a start by a cycle, which only the Throughput paragraph bounds.
   * - txg_slice
     - ``txg_slice_sched.sv:138``, bit 162 of ``after_valid`` inverted
     - Survives. The look past the framed packet reads the wrong slot's valid bit near ring index 34, so the next packet of the framed queue starts a cycle later, or is taken as legal before its first line and waits on it. No workload draw of ``make throughput`` at Q = 4 idles on it (a copy of the RTL with the bit inverted, 64 draws).
   * - txg_slice
     - ``txg_slice_framer.sv:257``, ``!beat_valid`` stuck at 0 in the pack enable (control)
     - Survives. The framer packs a beat only while its output skid has room, which costs a cycle after a stall. In a copy of the RTL with the change, one of the 64 Q = 4 draws of ``make throughput`` idles on it (random source, random link, seed 6, 173 idle cycles), which the slice's workload draw does not cover.
   * - txg_slice
     - ``txg_slice_write.sv:188``, bit 7 of write-buffer entry 1's slot stuck at 1 in the written decode of word 48
     - Caught by banks since bdd1eab (runs/057). A line of slots 64 to 67 (local queue 1, ring indices 0 to 3) that leaves entry 1 also marks slots 192 to 195 (local queue 3) as written. In the parked-lines phase slice 2 marks slots 192 and 194 while their reads are held; local queue 3's packet then gets its first line last, looks complete before that line comes, and sends stale data. With the lines answered in ring order the packet went out only once every line was in, and the mutant survived.
   * - txg_req
     - ``txg_req_gen.sv:180``, bit 9 of ``open & eligible`` stuck at 1
     - Survives (runs/055). The queue pointer never moves, so new packets always start on the lowest eligible queue. Before the line stock the workload caught it with 35 idle cycles; the order of the queues is free by section Stream, and with the reserve wait the workload no longer idles on it. It was not analysed further.
   * - txg_req
     - bit 4 of a write address of the retry queue inverted
     - Survives. The core reset clears the start of retry group 12 in place of group 28, so after a reset group 28 resumes where it stopped. Only the order of the waiting retries of that group changes, which section Link channels bounds only by "No retry waits for more than 1,024 reissues of other tags", and that bound still holds.
   * - txg_req
     - ``txg_req_retry.sv:133``, bit 3 of ``gather_start`` stuck at 0
     - Equivalent, proved. ``formal/retry_pick`` (abc pdr, 10 s) shows that the group grant is one-hot whenever the gather is read, so the mutant gathers the same start. That the gather is ignored while no group is picked rests on reading the RTL.
   * - txg_req
     - ``txg_req_retry.sv``, bit 4 of a constant address into the start memory of the retry queue inverted (runs/054)
     - Survives in the request partition's draw on the present bench. It was not analysed further.
   * - txg_req
     - ``txg_req_desc_store.sv:477``, ``!a2_close`` stuck at 1 in the free-word map (runs/055)
     - Survives. A store that closes its queue also marks ``free_word`` as taken. No word is free then, so ``free_word`` names word 0, which is already taken, unless the head frees word 0 in the same cycle, when the mutant keeps it taken while the count says it is free. By reading the RTL the store then skips word 0 until it is the only free word, when the search for a free word finds none and names word 0 again, so no word is lost and the lists stay whole. This was not proved.
   * - txg_top
     - ``txg_slice_sched.sv:237`` in slice 0, the reset value of ``next_complete`` stuck at 1
     - Survives (runs/054). The reset also clears ``next_valid``, and ``next_complete`` is written whenever a packet to follow is chosen, so the reset value should never be read. This was not proved.
   * - txg_top
     - ``txg_req_arbiter.sv:31``, bit 1 of ``masked`` stuck at 1 in the queue pick
     - Survives. Queue 1 counts as after every queue above it, and not after queue 0, so it starts packets more often than its turn. The order is free by section Stream.
   * - txg_top
     - ``txg_top_slice_buffer.sv:69``, slice 0's ``tx_complete`` inverted in the tail entry's complete flag
     - Survives (runs/054). Before the load rule the latency trial with an incomplete packet behind a one-line packet in the stream buffer caught it. It was not analysed further on the present RTL.
   * - txg_top
     - ``txg_top_stock.sv:80``, ``allocated > RING`` stuck at 0, so the engine is never under load
     - Survives the top's bench, whose workload run uses the default link and the least-loaded source. ``make throughput`` catches it: in a copy of the RTL with the flag held low, 6 of 16 draws with the random source at Q = 4 idle (8 of each link, up to 44 cycles).
   * - txg_top
     - ``txg_req_gen.sv:398``, bit 10 of ``active`` stuck at 0 in ``ring_quiet`` (control)
     - Undecided. A slice starts a packet only once the packet's last line is requested, so a queue with a packet open in the generator should always hold a slot, with its ring credit below full whenever ``active`` is set. That invariant spans the whole top and was not proved, and the equivalence checker gave no answer on the request partition alone.
   * - txg_top
     - ``txg_req_gen.sv:298``, ``line_valid`` stuck at 1 in the slot allocation (control)
     - Equivalent, proved in two parts. ``formal/gen_alloc`` (8 s) shows that the records equal the mutant's whenever ``alloc_valid`` is set, and ``formal/slots_record`` (z3 k-induction, 10 min) that ``txg_slice_slots`` ignores the record fields while ``alloc_valid`` is low. That the slots are the only readers of ``alloc_*`` rests on reading the RTL.
   * - txg_top
     - ``txg_req_desc_check.sv:137``, bit 0 of the queue inverted in the lookup of the open packet's D + 1 exemption (control)
     - Survives (runs/054). A descriptor that follows D + 1 stored descriptors of an open packet is taken even when the store or its queue is full; with the bit flipped the exemption is read for the neighbouring queue. The limits run drops such descriptors while the store has room, so by reading the test the exemption is not needed there; this was not traced.
