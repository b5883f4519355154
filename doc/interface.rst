Interface and registers
=======================

The TXG engine reads packet payload from host caches over the coherent link
and delivers each queue's packets as an in-order byte stream on a 512-bit
AXI4-Stream. You give it descriptors, it reads 64-byte lines with non-owning
D2H requests, and it sends the bytes of every packet on ``tx_*`` in the order
of its descriptors. This page states what you see at the ports of
``txg_top`` and in its registers. It is the reference for the testbench and
for the Python model in ``model/``.

All core-clock signals are sampled on the rising edge of ``core_clk``. A
cycle below is one ``core_clk`` period. A handshake takes place in a cycle in
which both valid and ready are high.

Parameters
----------

The build parameter is ``QUEUES_PER_SLICE`` in ``rtl/txg_pkg.sv``. The other
sizes follow from it.

=====================  =======  ===========================================
name                   value    rule
=====================  =======  ===========================================
``QUEUES_PER_SLICE``   4        Q, 4 to 10
queues                 16       4Q; queue q is served by slice q mod 4
local queue            0 to 3   q div 4
ring size R            64       floor(256 / Q) slots per queue
FIFO share D           16       floor(256 / 4Q); every queue can hold an
                                open packet of D descriptors at once
longest packet         64       R lines and D + 1 = 17 descriptors
=====================  =======  ===========================================

Ports
-----

=================  ====  =====  ===========================================
port               dir   bits   meaning
=================  ====  =====  ===========================================
``core_clk``       in    1      core clock, 960 MHz (1.0 GHz revision)
``core_rst_n``     in    1      core reset, active low, asynchronous assert
``apb_clk``        in    1      register bus clock, 100 MHz, asynchronous
``apb_rst_n``      in    1      register bus reset, active low
``h2d_valid``      in    1      H2D response valid
``h2d_tag``        in    12     tag of the request answered
``h2d_retry``      in    1      the read was lost to a snoop; reissue it
``h2d_data``       in    512    line data, byte k on bits 8k+7 to 8k
``d2h_valid``      out   1      D2H read request valid
``d2h_addr``       out   46     byte address of the line, bits 5 to 0 zero
``d2h_tag``        out   12     request tag
``d2h_crd_rtn``    in    1      one D2H credit returned in this cycle
``desc_valid``     in    1      descriptor valid
``desc_ready``     out   1      descriptor accepted when valid is high
``desc_data``      in    128    descriptor, layout below
``tx_tvalid``      out   1      stream beat valid
``tx_tready``      in    1      stream sink ready
``tx_tdata``       out   512    payload, byte k on bits 8k+7 to 8k
``tx_tkeep``       out   64     byte enables
``tx_tlast``       out   1      last beat of a packet
``tx_tdest``       out   4      destination of the packet
``apb_psel``       in    1      APB3 select
``apb_penable``    in    1      APB3 enable
``apb_pwrite``     in    1      APB3 write
``apb_paddr``      in    12     APB3 byte address
``apb_pwdata``     in    32     APB3 write data
``apb_prdata``     out   32     APB3 read data
``apb_pready``     out   1      APB3 ready
``apb_pslverr``    out   1      APB3 error
``scan_en``        in    1      scan shift enable, 0 in functional mode
``test_mode``      in    1      test mode, 0 in functional mode
``scan_in``        in    N      scan chain inputs
``scan_out``       out   N      scan chain outputs
=================  ====  =====  ===========================================

``scan_en`` and ``test_mode`` must be 0 in functional operation. The chain
count N is ``ALL_CHAINS`` in ``rtl/txg_pkg.sv``.

Descriptors
-----------

A descriptor names one buffer of a packet. A packet is the run of buffers of
one queue up to and including a descriptor with the end-of-packet flag.

=============  =========  ==================================================
field          bits       meaning
=============  =========  ==================================================
address        45:0       byte address of the buffer's first byte
length         63:48      buffer length in bytes
queue          69:64      queue number
eop            72         last buffer of the packet
dest           79:76      stream destination
=============  =========  ==================================================

All other bits are reserved and ignored. A buffer covers
``lines = (address[5:0] + length + 63) div 64`` lines when its length is not
zero. A buffer must end below 2^46.

The engine takes a descriptor when ``desc_valid`` and ``desc_ready`` are both
high. ``desc_ready`` is low while the core domain is in reset and while the
two-entry input stage is full. The stage passes at most one descriptor every
two cycles, so the port takes at most floor(N / 2) + 1 descriptors in any N
consecutive cycles.

The queues' FIFOs share the store's 256 words as linked lists. Each queue
keeps one word empty for its next descriptor (4Q words in all), and the
request generator holds the head descriptor of each queue. No queue has a
limit of its own: a descriptor waits at the head of the input stage only
while the store has no free word, and a word frees each time the head
descriptor of a queue is read. While no word is free and no queue holds a
complete packet (by the counts of the cycle before), no word may free again.
An end-of-packet descriptor is then taken into its queue's empty word, and
that queue takes nothing more until its head reaches that word. So every queue can hold an open packet of
D descriptors at the same time and still take its end of packet. A
descriptor that will be dropped (for an unknown queue, for a queue that is
discarding a dropped packet, or one without end of packet that follows D
stored descriptors of an open packet) is taken even when the store is full,
so that an over-long packet cannot block the port. Every other descriptor
waits while the store is full, the one that makes its packet too long in
lines included. While the words of a dropped packet are marked void, which
takes a read of each word its queue holds and a write of each dropped one,
the port takes nothing.

The engine counts, for each queue, the descriptors and the lines of the packet
that is still open (its end-of-packet descriptor has not arrived):

- A descriptor whose queue is 4Q or more is taken and dropped, and
  ``DROP_QUEUE`` counts it.
- A zero-length descriptor without end of packet is taken and dropped, and
  ``DROP_EMPTY`` counts it. It does not end or change the open packet.
- A packet whose descriptors or lines exceed D + 1 or R is dropped whole:
  the descriptors already stored are discarded, later descriptors of the queue
  are taken and discarded up to and including the next end of packet, and
  ``DROP_LONG`` counts one. None of its lines is read. The descriptors
  discarded this way are not counted again, zero-length ones included. A
  descriptor without end of packet that follows D descriptors of the open
  packet already makes it too long.
- A packet with no bytes (only zero-length descriptors, the last with end of
  packet) is dropped whole and ``DROP_EMPTY`` counts one.
- A zero-length descriptor with end of packet that follows buffers with bytes
  ends the packet. It uses no slot and no read. The packet's last beat, with
  ``tx_tlast``, is the one that carries the last byte of the earlier buffers.

A packet is read only once its end-of-packet descriptor is stored, so a
packet that is still open never holds the stream.

Link channels
-------------

The engine sends one D2H read per 64-byte line. Each request carries a tag:

==========  =====================================================
tag bits    meaning
==========  =====================================================
11:10       engine number, from the ``ENGINE`` register
9:8         slice, q mod 4
7:0         slot, local queue times R plus the ring index
==========  =====================================================

A tag is used by one read at a time. It is free again once its line has left
the slice, which is after its H2D data response.

Credits. The engine holds a D2H credit count, zero after reset. Each cycle
with ``d2h_crd_rtn`` high adds one. Each cycle with ``d2h_valid`` high takes
one, and the engine never sends a request without a credit. The link may
return at most 2,047 credits in all.

Responses. ``h2d_valid`` marks a response. The link sends at most one per
cycle, in any order, no earlier than 4 cycles after the request, and cannot be
stopped. A response whose ``h2d_tag[11:10]`` is not the engine number is
dropped and counted in ``DROP_ENGINE``. A data response for a slot with no
outstanding read is dropped and counted in ``DROP_STRAY``.

Retries. A response with ``h2d_retry`` high says that the host lost the line
to a concurrent snoop. Its data is ignored. The engine reissues the same tag to
the same address; a reissue goes ahead of new lines and uses a credit like any
request. ``RETRIES`` counts the retries taken. The link sends a retry only for
a read that is outstanding. After a retry the link sends no response for that
tag until its reissue. Later lines of the same queue wait in their slots
until the retried line arrives, so the queue's byte order holds.

Where requests meet on one resource, the outcome is fixed:

- A reissue and a new line in one cycle: the reissue is sent and the new line
  waits a cycle. The same holds when both need the address table bank of one
  slice. No retry waits for more than 1,024 reissues of other tags.
- A reissue and a new line that both need the last credit: the reissue takes
  it.
- A line that arrives for a slot whose earlier line is still being read:
  this cannot happen, because a slot is reused only after its line has left.
- A line for the slot that the framer reads in the same cycle is written
  first; the framer reads it no earlier than the next cycle.

Stream
------

Packets leave on ``tx_*`` as AXI4-Stream frames. Beat i of a packet carries
its bytes 64i to 64i + 63 from byte 0 of ``tx_tdata``, ``tx_tkeep`` marks the
valid bytes (all ones except on the last beat, where the low
``((bytes - 1) mod 64) + 1`` bits are set), the bytes whose ``tx_tkeep`` bit
is low are zero, and ``tx_tlast`` is high on the last beat only. ``tx_tdest``
is the dest field of the packet's first descriptor and holds for every beat
of the packet.

- Packets of one queue leave in the order of their descriptors. The order of
  packets from different queues is free.
- Packets never interleave: once a packet's first beat is sent, every beat up
  to its ``tx_tlast`` comes before any beat of another packet.
- ``tx_tvalid`` can drop inside a packet while a later line is still
  missing, for example during a retry. Once high, ``tx_tvalid`` and the beat
  hold until ``tx_tready`` takes them.
- The engine is under load while more than R slots are in use (read and
  not yet sent). Under load the arbiter between slices grants only packets
  whose lines have all arrived (complete offers, round-robin), and no slice
  starts an incomplete packet, because a started packet holds the slice's
  stream until its last beat.
- When the load begins, the arbiter grants nothing until 352 slots are in
  use, the reads have stopped for 15 cycles in a row, or 511 cycles have
  passed. Every new read starts the count of 15 again, so while the reads go
  on at up to a line per cycle only the 352 slots end the wait. This one
  wait puts the stream as far behind the reads as the link's answers may be
  spread, so that under the conditions of the Throughput paragraph the
  packet on turn has its lines in from then on. It is the only time that the stream stands idle
  between packets while a complete packet is offered: while the load lasts,
  the arbiter grants a complete packet as soon as the stream is free.
- Without load the arbiter starts an incomplete packet when no slice offers
  a complete one, and a slice starts a packet whose lines have not all
  arrived only while no other slice offers a complete packet and no packet
  of another slice is being sent.
- Within a slice, the packet to follow the one being framed is chosen again
  in every cycle until the framed packet ends, so a packet whose lines have
  all arrived goes ahead of an incomplete one chosen earlier. The slice sees
  a packet as complete one or two cycles after its last line is written, so
  a packet that completes that close to the end of the framed packet can
  still follow the incomplete one.

Latency. When the engine has no other work and ``tx_tready`` is high, the
first beat of a packet is on ``tx_*`` (``tx_tvalid`` high) at most 12 cycles
after the cycle in which the last line that its first beat needs is on
``h2d_*``, provided that every request of the packet was sent before that line
arrives.

Throughput. The engine takes one line in and sends one beat out per cycle,
61.44 GB/s at 960 MHz and 64 GB/s at 1.0 GHz, when all of these hold:

- every queue of every slice has packets waiting, in buffers of two lines or
  more, 64-byte aligned and whole lines, so that every beat is full;
- a round trip from request to response of at most 200 cycles, and enough
  credits from the link to cover it;
- ``tx_tready`` high.

The rate holds once the wait for the reserve at the start of the load is
over (Stream), when the source presents the waiting descriptors of all queues
in random order or feeds the least-loaded queue. A source that always
presents one queue's descriptors first fills the store with that queue's
packets, and the rate then falls towards what that queue alone carries.
*Verification*, section Throughput draws, gives the draws that check the
rate and lists those that miss it.

One queue alone is limited to R lines per round trip (64 lines in 200 cycles
is 32% of line rate), and a few busy queues to their rings' lines per round
trip. While the load lasts the stream does not stand idle between packets
while a complete packet is offered, except that a slice can lose one cycle
between two packets of one queue when the second completes shortly before
the first ends (Stream). Buffers of one line run at half rate at most,
because each descriptor costs one write and one read of the single-port
descriptor store.

Registers
---------

The register file is in the core domain and is reached from ``apb_clk``
through a request/acknowledge crossing. An access takes several wait states
(``apb_pready`` low) and ends within 10 ``apb_clk`` cycles. Addresses not in the
table, and writes to read-only (RO) registers, end with ``apb_pslverr`` and
change nothing; their read data is zero.

===========  =============  ======  ==========================================
address      name           access  fields
===========  =============  ======  ==========================================
0x000        CTRL           RW      [0] ENABLE, starts new packets
0x004        ENGINE         RW      [1:0] engine number
0x008        STATUS         RO      [0] IDLE; [26:16] D2H credit count
0x00C        ID             RO      [7:0] Q; [15:8] R; [23:16] D
0x010        DROP_QUEUE     WC      [15:0] descriptors for an unknown queue
0x014        DROP_LONG      WC      [15:0] packets over R lines or D + 1
                                    descriptors
0x018        DROP_EMPTY     WC      [15:0] zero-length descriptors without
                                    end of packet, and empty packets
0x01C        DROP_ENGINE    WC      [15:0] responses for another engine
0x020        DROP_STRAY     WC      [15:0] data for a slot with no read
0x024        RETRIES        WC      [15:0] retries taken
0x028        PACKETS        WC      [15:0] packets sent (tx_tlast taken)
===========  =============  ======  ==========================================

All fields reset to zero. Bits that the table does not name read as zero,
and writes to them are ignored. Counters (WC) saturate at 0xFFFF, and a write
of any data to a counter clears it. A read leaves a counter unchanged. An
event and a clearing write in the same cycle leave the counter at zero.

``CTRL.ENABLE`` lets the engine start reading new packets. Clearing it stops
new packets from starting; packets already started finish, retries are still
reissued, and descriptors are still taken and stored. ``STATUS.IDLE`` is one
when every slot is free and no read or retry is outstanding. Beats of a packet
can still wait for ``tx_tready`` then.

``ENGINE`` can be written only while ``CTRL.ENABLE`` is zero and
``STATUS.IDLE`` is one. A write at any other time ends with ``apb_pslverr``
and leaves the number unchanged. Both engines of a NIC reset to engine number
0, so software must give them distinct numbers before it sets ``ENABLE``.

Resets
------

A core reset (``core_rst_n`` low) empties every FIFO, ring and buffer, drops
every outstanding read, and clears the credit count, ``CTRL``, ``ENGINE`` and
the counters. ``desc_ready``, ``d2h_valid`` and ``tx_tvalid`` are low from the
first rising edge of ``core_clk`` with the reset asserted until at least 4
cycles after it is released. An APB access while the core domain is in reset
ends with ``apb_pslverr`` and changes nothing.

An APB reset (``apb_rst_n`` low) returns the APB side of the crossing to idle
and drops ``apb_pready``. Core-domain state, registers included, is unchanged.
An access cut by this reset may or may not have been carried out, and a write
is carried out whole or not at all.

In test mode (``test_mode`` high) both reset synchronizers pass their reset
port straight through, so that scan capture sees the reset ports directly.

Minimum lengths. Hold ``core_rst_n`` low for at least 64 ``core_clk`` cycles
and at least 6 ``apb_clk`` cycles, so that the reset tree clears and the APB
side sees the reset. Hold ``apb_rst_n`` low for at least 4 ``apb_clk`` cycles
and 16 ``core_clk`` cycles, so that the core side sees the request withdrawn.
Both clocks must run during a reset. The two resets may be asserted together
or in any order.

After ``core_rst_n`` is released, the APB side may still see the core in reset
for up to 3 ``apb_clk`` cycles: an access that starts then ends either with
``apb_pslverr`` and no effect, or normally. Which of the two is free. Any
later access ends normally.

``core_rst_n`` is shared with the link controller, the descriptor source and
the transmit pipeline, which follow the reset rules of the integration notes:
the link discards responses to requests made before the reset and returns no
credit or response until 16 cycles after the release; the descriptor source
withdraws a pending descriptor and starts every queue again at the first
descriptor of a packet; the transmit pipeline drops an open packet.
