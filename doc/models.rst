Models
======

Three models describe the engine ahead of its RTL. The link protocol model
(``model/link.m``) and the slice pipeline model (``model/pipeline.m``) are
Murphi models that the rumur model checker explores exhaustively at a small
size. The reference model (``model/txg_model.py``) is a Python description of
what the ports and registers of ``txg_top`` show, as stated in the interface
specification, and it gives the testbench its expected frames and counters.

Running the models
------------------

``make model`` runs ``model/run_models.sh``. The script translates each model
with rumur (Debian package ``rumur``), compiles the verifier with
``cc -O2 -mcx16``, runs it on four threads with a limit of 5 minutes, and
prints one line per run and a closing count. Generated C, verifiers and logs
are placed in ``build/model``. A run fails on a property violation, a build
error or the time limit.

Each model has fault switches, constants that are true for the design as
specified. The script also runs every model once with each switch cleared and
requires the counterexample that the switch is known to produce, so that a
property which has become vacuous is noticed.

The reference model runs with the unit tests::

    python3 -m unittest discover -s tests -p 'test_*.py'

Results of the last run:

=======================  ===========  =========  ===========================
run                      states       time       result
=======================  ===========  =========  ===========================
link                     167,730      3 s        no error
pipeline                 1,009,270    201 s      no error
pipeline, 4 banks        731,147      170 s      no error
each fault switch        up to 119k   up to 2 s  expected counterexample
=======================  ===========  =========  ===========================

The whole script takes about 7 minutes on four threads.

Link protocol model
-------------------

The model follows D2H read requests, credits, H2D data and retry responses,
tag reuse, the engine number and the core reset as messages, one rule per
event. A response that the engine does not expect in its present state is an
error.

Size. Two queues with rings of two slots each fetch three lines per queue, a
two-line packet and a one-line packet. The link holds two credits and may
answer with at most two retries in all. Software may clear ``CTRL.ENABLE``
once and set it again, may write ``ENGINE`` at any time that the register
allows, and may reset the core once. This is the smallest size at which a tag
is reused, a reissue and a new line compete for a credit, and responses of two
queues cross.

Behaviour modelled:

- A new line of a queue is issued when the queue has a ring credit, the
  engine has a D2H credit and no retry is pending. The first line of a packet
  also needs ``ENABLE``. Issue writes the address table and sends a read with
  the tag's engine number and slot.
- The link answers any open read, in any order, with data or, within the
  retry budget, with a retry. A retry leaves the read pending at the engine,
  which reissues the same tag from its address table, in any order among
  pending tags. After a retry the link sends no response for that tag until
  its reissue.
- The slice sends the head line of a queue when it is valid. The slot is
  released to the request partition by a separate message.
- Responses from the other engine of the NIC arrive at any time.
- ``ENGINE`` can be written only while ``ENABLE`` is clear and every ring
  credit is back with no packet part issued.
- The core reset clears the engine's credits, slots, pending retries and
  registers. The link discards every open read and starts credits again from
  zero. The descriptor source starts each queue again at the first line of its
  packet in progress.

Properties checked:

===========================================  =====================================
property                                     meaning
===========================================  =====================================
tag used twice while outstanding             a read for a tag that the link still
                                             holds open
retry reissued to another address            a reissue with a different address
response for a slot with no outstanding      data or retry for a slot that is not
read                                         waiting, including after a reset
slot reused before its line left             an issue into a slot still in use
line out of queue order                      the slice sends a line other than the
                                             queue's next one
credits conserved                            engine credits plus link credits are
                                             always the link's total
no ring credit for a slot in use             ring credits plus releases in flight
                                             never exceed the free slots
no read outstanding under another engine     every open read carries the current
number                                       engine number
retry pending only for a retried read        the engine's retry queue matches the
                                             link
every line is sent (liveness)                from every reachable state, a state
                                             is reachable in which every line has
                                             been sent
===========================================  =====================================

The liveness property also covers deadlock, including after the reset.

What it leaves out: cycle timing, the 4-cycle minimum response time and the
16-cycle silence after reset, the counters, the limit of 1,024 reissues
ahead of a retry, and fairness. Liveness is checked as reachability, so a
schedule in which the link retries the same read for ever is not reported.
Descriptors, byte offsets and the stream are not modelled; a line is its
address.

Decisions taken in writing it:

- A D2H request and its acceptance by the link are one step, and the link may
  return the credit at any later step.
- An H2D response is delivered in the step that the link chooses to send it,
  so any order of responses is covered without a separate channel.
- Idle for the ``ENGINE`` guard is "every ring credit back and no packet part
  issued". No response for the engine can be in flight then, so this is
  enough.

Slice pipeline model
--------------------

The model advances the reassembly slice one clock cycle per rule. In each
cycle the environment chooses at most one allocation record, at most one H2D
line, the stream side's ready and the top's flag for starting an incomplete
packet (``tx_incomplete_ok``, as the scheduler's register ``early`` holds
it). The slice's tables and registers are modelled as the architecture
places them: slot metadata and valid bits, the line store as banks of slots,
the input register, the write buffer, the read request and read result
registers, the line FIFO as an occupancy count, the one-hot heads as ring
indices with a count of allocated slots per ring, the packet scheduler with
the packet being framed and the one chosen to follow, the registered yield
and the registered stall of the head loop.

Size. Two queues with rings of four slots, two banks and a one-line write
buffer. Queue 0 sends a packet of two lines closed by a zero-length
end-of-packet descriptor (a mark record), then packets of three and two lines.
Queue 1 sends packets of one, two and two lines. The line FIFO holds four
lines. A yield at the planned depth of three lines needs the line being read
and four waiting lines in one bank, and with eight slots in four banks a bank
holds only two, so the yield could never fire. Two banks and one line is the
smallest size at which it does. The script also runs four banks and three
lines to check the buffer's bookkeeping at the planned depth.

Cycle behaviour modelled:

1. The stream side takes one line from the line FIFO when ready.
2. The read result moves into the line FIFO and its slot is released.
3. The read request reads the line store unless the registered yield is set,
   in which case it holds.
4. The pending writes (write buffer, oldest first, then the input register)
   write every bank that the read and older writes leave free. The rest stay
   in the write buffer. A written slot becomes valid.
5. The H2D line on the pins enters the input register.
6. The head loop of the packet being framed advances when the registered
   stall is clear and the head slot is valid. It clears the valid bit, loads
   the read request and moves the head. The packet ends when the loop takes
   its slot with end of packet.
7. The scheduler offers, round-robin, a queue with a complete packet, else,
   only while the top's flag is set, one whose head line is valid and whose
   end-of-packet slot is allocated. With the flag low an incomplete packet is
   never chosen, neither to follow nor to start. For the queue being framed it
   offers the packet after the current one, and only from the current packet's
   second cycle. While the framed packet goes on, the offer is registered in
   every cycle as the packet to follow, together with whether it was complete,
   so a packet that completes meanwhile replaces an incomplete one chosen
   earlier. When the framed packet ends, or none is framed, the packet to
   follow starts if it was complete when chosen or the flag is set. Otherwise
   the slice stays unframed for that cycle, the packet to follow is dropped,
   and in the next cycle the offer is made again from the queues' heads.
   Without a packet to follow the offer of the same cycle starts. The
   round-robin pointer moves past the queue of the packet that starts.
8. An allocation record writes the slot's metadata, or a mark record sets end
   of packet on the last slot allocated to its queue.
9. The yield for the next cycle and the stall are computed and registered.

Properties checked:

=============================================  ===================================
property                                       meaning
=============================================  ===================================
slot read before its write                     the read finds no line in the slot
line lost or out of queue order                the line read is not the queue's
                                               next line
line overwritten before it was read            a write into a slot whose line is
                                               still in the store
write buffer overflow                          more pending writes than entries
line FIFO overflow                             a read result with the FIFO full
packet started before its end was allocated    the first line of a packet is taken
                                               before its end-of-packet slot is
                                               known
packets interleave                             a line of another queue inside a
                                               packet
allocation for a slot in use                   a record for a slot not yet
                                               released
mark for a slot already read                   a mark record that does not name
                                               the last held slot of its queue
complete offer waits for a line                a packet offered as complete whose
                                               head loop later finds a line
                                               missing
complete packet waits behind an incomplete     while a packet is framed, the
choice                                         packet chosen to follow is
                                               incomplete although an offer in
                                               the same cycle is complete
incomplete packet started with the flag low    a packet starts while the
                                               scheduler's offer of the same
                                               cycle shows it incomplete and
                                               the top's flag, as the
                                               scheduler's register holds it,
                                               is low
valid only for a written slot (invariant)      a valid bit without a line
every line leaves (liveness)                   every line can still be read from
                                               every reachable state
=============================================  ===================================

What it leaves out: the rotator, packer, output register and skid, the top's
arbiter (its flag is free in every cycle) and the ready's round trip (the
stream side is one ready per cycle on the line FIFO), byte offsets and counts,
the destination, the minimum response time (a line may arrive in any cycle
after its record), and the release path latency (a release is usable by the
next record). Both shortcuts allow more behaviour than the RTL, not less.
Throughput is not checked.

Decisions taken in writing it:

- Writes to different banks proceed in the same cycle, one per bank.
- The read yields only when the write buffer is full (the lines in it plus
  the one in the input register exceed its size) and every one of those lines
  needs the read's bank. Without the fullness condition the read gives way to
  every single conflicting write, and the model showed that the buffer then
  never holds a line, which takes the read's priority away.
- The yield for cycle t + 1 is computed in cycle t from the write buffer after
  cycle t's writes, the line in the input register at t + 1 (on the pins at
  t) and the bank of the read that may take place at t + 1. That read is the
  held read, if the read yields at t, or else the head slot of the packet
  being framed. The loop's own decision is not used, so that the prediction
  does not lengthen the loop. When the loop does not advance, a predicted
  yield costs one cycle and nothing else.
- The registered yield holds the read request and is part of the registered
  stall, because the read request cannot take a new line while it holds one.
- The stall for the line FIFO is set when the lines committed and not yet in
  the FIFO's reader (FIFO, read result and read request) plus two exceed the
  FIFO's size. With plus one the FIFO overflowed.
- The slice tracks each ring's allocated region (head and count of slots
  allocated and not yet taken by the loop) and looks for end of packet only
  inside it. The end-of-packet bit of a slot behind the head stays set until
  the slot is released, two cycles after the loop takes it, and would
  otherwise be taken for the next packet's.
- The scheduler sees a packet complete, and the slot after the framed packet
  valid, in the cycle after the line's write. The RTL takes both from
  registers and sees them one or two cycles later, never earlier. Note
  that the property on the choice is checked against what the model sees, so
  in the RTL a packet that completes in the last two cycles before the
  framed one ends can still wait behind an incomplete choice.
- The top's flag is chosen freely in every cycle and stands for the
  scheduler's register, because a register of a free input adds no behaviour.
  The flag changes a cycle only when the best offer is incomplete or the
  packet to follow is, so it can be set only in those cycles. Every other
  cycle is explored once, with the flag low, which keeps the run within its
  time limit. The flag is not part of the state, and runs with the flag free
  in every cycle reached the same number of states, at both bank counts, but
  fired about half as many rules again. The liveness property asks for some
  sequence of flags. It also holds with the flag held low throughout (a run
  with that change found no error), because every packet of the workload fits
  in its ring.
- The packet to follow keeps the completeness seen when it was chosen, as
  in the RTL. A packet chosen incomplete while the flag was set, and
  completed since, is still dropped when the flag is low at its start, so it
  waits one unframed cycle. The property on the start compares with the
  offer of the same cycle, so it also fails if the registered completeness
  is ahead of the offer.
- The allocation records stay free. The request generator keeps its turn on
  one open packet and lets other queues take only the cycles in which that
  packet waits for its next buffer or a ring slot. Those waits depend on the
  descriptor store and the link, which are not modelled, so every order of
  records between the queues remains possible.

Counterexamples
---------------

Each row is a fault switch, what it changes, the trace that the model checker
reported and the test that now covers the case.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - switch
     - fault
     - trace
     - covered by
   * - ``ENGINE_GUARD`` (link)
     - ``ENGINE`` writable at any time
     - Queue 0 issues tag 0 under engine number 0, software writes 1, and the
       open read now carries another engine's number. Its response would be
       dropped and the slot would wait for ever.
     - ``test_engine_write_only_disabled_and_idle``; bench: write ``ENGINE``
       with reads outstanding, expect PSLVERR and no lost line
   * - ``LINK_RESET`` (link)
     - core reset without the link's reset rule
     - The link returns one credit and the core resets. The engine restarts
       at zero credits while the link counts that credit as returned, so it
       is lost. With the credit check removed, a read open at the reset is
       answered afterwards, for a slot that is free.
     - ``test_reset_drops_outstanding_reads_and_credits``; bench: core reset
       in mid-traffic with the link model's reset rule, and a stale response
       after it, expect ``DROP_STRAY`` and no corrupted line
   * - ``FREE_AFTER_SEND`` (link)
     - ring slot released when its data arrives
     - Line 0 of queue 0 arrives in slot 0 and the slot is released while
       the line is still in the slice, so the next issue can overwrite it.
     - ``test_tag_reused_only_a_ring_later``; bench: more than R lines of
       one queue in flight over several packets with the stream stalled
   * - ``PREDICT_YIELD`` (pipeline)
     - the read yields in its own cycle
     - Queue 1's line 1 in slot 5 (bank 1) is due to be read while queue 0's
       line 3 (slot 3, bank 1) waits in the buffer and queue 1's line 3
       (slot 7, bank 1) enters the input register. The buffer is full and
       every write needs bank 1, so the read gives way, but the head has
       already passed slot 5 and the line is never read.
     - bench: lines returned so that consecutive arrivals hit the bank of
       the slot read next, with the stream stalled and released, expect
       every line once
   * - ``LOOK_PAST`` (pipeline)
     - scheduler looks at the framed queue's head
     - Queue 1's one-line packet is being framed. Its head is valid and its
       end is allocated, so queue 1 is chosen again, and its next packet
       starts without its end-of-packet slot.
     - ``test_open_packet_never_starts``; bench: a queue whose next packet's
       first lines arrive while its own packet is being sent and before the
       next end-of-packet descriptor
   * - ``CHOOSE_EVERY_CYCLE`` (pipeline)
     - scheduler keeps the first packet chosen to follow
     - Queue 1 frames its packet of lines 1 and 2. Queue 0's first packet has
       line 0 in and its end marked, so it is chosen to follow while its
       line 1 is still on the link. Queue 1's next packet (lines 3 and 4)
       then completes, and the choice of queue 0 stands.
     - no directed test. The workload run counts the idle cycles that the
       kept choice caused (runs/003) but does not check the choice itself.
   * - ``START_GATE`` (pipeline)
     - the scheduler offers and starts an incomplete packet whatever the
       top's flag
     - Queue 0's first packet has line 0 written and its end marked while
       line 1 is still in the input register. No packet is framed, so the
       packet starts with the flag low.
     - no directed test

The line FIFO stall with plus one instead of plus two overflowed the FIFO in
the same way. It is not a switch; the bench case is a long stretch of
``tx_tready`` low while lines keep arriving.

Rules for the specification
---------------------------

These follow from the models and belong in the interface specification or the
architecture:

1. The read of the line store yields in a cycle only when the write buffer
   and the input register hold more lines than the buffer's size and every
   one of them needs the read's bank. The yield is registered one cycle ahead
   and both holds the read and stalls the head loop. With this rule the
   buffer never overflows at any size, so its three lines set how often the
   read yields, not correctness.
2. The scheduler looks for end of packet only between a queue's head and its
   last allocated slot, and for the queue being framed, past the current
   packet's end.
3. A mark record follows the last line record of its packet, with no other
   record of the same queue between them.
4. The order of data and retry responses, the order in which pending retries
   are reissued and the time at which the link returns credits are free. The
   priority of reissues over new lines is not needed for correctness (a run
   without it found no error); it bounds the wait of a retry.
5. For the ``ENGINE`` guard it is enough that no read or retry is
   outstanding (a run with that weaker guard found no error). Lines still in
   the slice and slot releases in flight do not matter, so the specified
   ``STATUS.IDLE`` is stronger than needed and may stay as it is.

Reference model
---------------

``model/txg_model.py`` works at the level of descriptors, packets and beats.
It has no clock. You give an ``Engine`` the descriptors in port order, with
its engine number, ``CTRL.ENABLE`` and its sizes, and it returns for each
descriptor what became of it and keeps the counters. The sizes are given as
``Sizes(Q)``, which derives the queues, R, D and D + 1 from Q by the rules of
*Interface and registers*, section Parameters, and rejects a Q outside 4 to
10. Its default is Q = 8 (R = 32, D = 8), not the build value of 4, so give
``Sizes(4)`` to model the built engine. Every accepted packet records its
line reads, with addresses and tags, and its queue's packet order.

============================  ==============================================
function                      result
============================  ==============================================
``Engine.descriptor``         ``packet``, ``stored``, ``discard`` or the
                              counter that it incremented
``Engine.packets``            accepted packets in start order, each with its
                              buffers, ``reads`` and ``tags``
``Engine.order``              packet indices per queue
``frames(packet, data)``      beats of 64 bytes with ``keep``, ``last`` and
                              ``dest``, for a byte function ``data(address)``
``Engine.read``, ``write``    register access, returning data and PSLVERR
``Engine.response``           classification of an H2D response
``line_count``                lines of one buffer
``lines_per_packet``          lines of a list of buffers
``line_rate_gbps``            64 bytes per cycle at a clock frequency
``single_queue_gbps``         one queue's limit, R lines per round trip
``one_line_buffer_gbps``      half rate for buffers of one line
============================  ==============================================

The model follows the interface page on two points that the first draft of
the specification left open: a descriptor that its queue discards after an
over-long packet is not counted again, zero-length ones included, and a
zero-length descriptor with end of packet counts towards the D + 1
descriptors of its packet. A retry for a tag with no outstanding read is
ignored and not counted by the model; the link never sends one.

``tests/test_model.py`` holds the directed cases: aligned and unaligned
packets, a zero-length end of packet after a full ring (``tx_tlast`` on the
ring's last beat), over-long packets by lines and by descriptors, zero-length
descriptors without end of packet, empty packets, unknown queues, counter
saturation and clear on write, register errors, credits, responses, the
throughput figures (61.44 GB/s at 960 MHz, 64 GB/s at 1.0 GHz, and R lines
per round trip for one queue) and the counterexamples above. Most cases run
at the model's default size, so their full ring is 32 lines and one queue
reaches 16% at a 200-cycle round trip. At the build value the ring is 64
lines and one queue reaches 32%. One case checks the unknown-queue limit at
Q = 4.
