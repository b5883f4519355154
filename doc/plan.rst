Block plan
==========

The TXG engine reads packet payload from host caches over the coherent link,
with reads that take no ownership, and sends each queue's packets as an
in-order byte stream on a 512-bit AXI4-Stream. A NIC holds two engines, one
for each 400 GbE port. The engine is built in ASAP7 as a top level
(``txg_top``) with five hardened partitions, one request partition
(``txg_req``) and four placements of one reassembly slice (``txg_slice``).
The base revision signs off at 960 MHz. A second revision reaches 1.0 GHz by
timing ECO rounds on the routed databases of the frozen netlist.

The ports, the registers and the behaviour that you can observe at them are
specified in *Interface and registers*. The partition pins are specified in
*Partitions and their pins*. Where this plan and those two documents differ,
they hold.

Data flow
---------

A packet moves through the engine as follows.

#. A descriptor enters on the south edge, passes the top's two-entry skid
   stage and is written into its queue's FIFO in ``txg_req``. The queues'
   FIFOs share the 256 words of the descriptor store as linked lists, and no
   queue has a limit of its own. A descriptor waits at the head of the stage
   only while the store has no free word. While no word is free and no queue
   holds a complete packet, an end of packet goes into its queue's empty
   tail word and closes that queue until its head reaches it, so that every
   queue can hold an open packet of D descriptors and still take its end of
   packet. While the words of a dropped packet are marked void, the port
   takes nothing.
#. Once a queue holds a whole packet (its end-of-packet descriptor is stored),
   the line-request generator splits the packet's buffers into 64-byte line
   reads. For each line it writes the address into the address table, sends
   the slice an allocation record for the slot, and issues the read on
   ``d2h_*`` with a D2H credit. A zero-length end-of-packet descriptor
   becomes a mark record, which sets end of packet on the slot already
   allocated and uses no slot and no read.
#. Lines return on ``h2d_*`` in any order. The top registers them at the west
   edge, checks the engine number and sends each data response to the slice
   that the tag names. A retry goes to ``txg_req``, which reissues the same tag
   to the same address ahead of new lines.
#. The slice writes the line into its slot and then sets the slot's valid bit.
   It starts a packet once every line has arrived, or, while the top's
   ``tx_incomplete_ok`` allows it, once the head line is valid and the
   end-of-packet slot is known. It raises ``tx_complete`` when every line of
   the packet has arrived. The framer reads the lines in ring order, rotates
   them and packs them into 64-byte beats.
#. The top's arbiter grants one slice at a time by raising its ``tx_tready``.
   It prefers complete packets, round-robin, and switches on ``tlast`` without
   an idle cycle. The engine is under load while more than R slots are in
   use (allocated and not yet read by a framer). Under load the arbiter
   grants only complete packets, each as soon as the stream is free, and no
   slice starts an incomplete one. Once, when the load begins, the arbiter
   grants nothing until 352 slots are in use, the reads have stopped for 15
   cycles in a row, or 511 cycles have passed, so that the stream runs far enough behind the reads to cover the
   spread of the link's answers. Without
   load it lets a slice start an incomplete packet only while no other slice
   offers a complete one and no packet of another slice is being sent.

Parameters and numbering
------------------------

``QUEUES_PER_SLICE`` (Q) is the only sizing parameter. It stands in
``rtl/txg_pkg.sv`` and may be set within 4 to 10, because a ring must keep at
least 25 lines to carry a 1,518-byte frame at any offset. Every other size
follows from it. The build value is 4.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - name
     - at Q = 4
     - rule
   * - queues
     - 16
     - 4Q, and queue q is served by slice q mod 4
   * - local queue
     - 0 to 3
     - q div 4
   * - ring size R
     - 64
     - floor(256 / Q) slots per local queue
   * - FIFO share D
     - 16
     - floor(256 / 4Q); every queue can hold an open packet of D
       descriptors at once
   * - longest packet
     - 64 lines, 17 descriptors
     - R lines and D + 1 descriptors
   * - slot
     - 8 bits
     - local queue times R plus the ring index
   * - bank of a slot
     - 2 bits
     - slot mod 4, at word slot div 4
   * - tag
     - 12 bits
     - engine number [11:10], slice [9:8], slot [7:0]
   * - address table entry
     - 10 bits
     - bank tag[9:8], word tag[7:0]
   * - feedthrough
     - 583 and 1
     - ``THRU_BITS`` wires west to east, one wire east to west

Consecutive slots of a ring fall in consecutive banks, so the framer reads the
four banks in turn while it walks a ring.

The value 4 was taken from the first synthesis, which was run at four values
of Q (runs/001-queue-count.rst). The slice barely changes with Q, and the
request partition grows with it. Q = 4 gave the smallest engine, 204,616
cells against 210,132 at Q = 8, and so came nearest the planned 110,000
cells. With R = 64 one queue alone reaches 64 lines per round trip, which is
32% of line rate at a 200-cycle round trip, and an aligned packet of up to
4,096 bytes fits its ring.

Units
-----

Request partition
~~~~~~~~~~~~~~~~~

``txg_req`` holds five macros and these units.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - unit
     - content
     - storage
   * - descriptor store
     - per-queue FIFOs linked through the shared words, a free-word map, the
       head and tail of each queue, and the head descriptor of every queue
     - one 256x128 SRAM, flops
   * - line-request generator
     - current buffer and ring credit of each queue, packet length checks,
       one line read a cycle
     - flops
   * - address table
     - line address and queue of each outstanding tag
     - four 256x64 SRAMs
   * - retry queue
     - one pending bit per tag, with a rotating find-first pick
     - 1,024 flops
   * - D2H credits
     - count of credits held, at most 2,047
     - flops

Each stored word holds the address of the next word of its queue in bits 87
to 80. A queue's tail is an empty word taken ahead from the free-word map,
which finds the lowest free word a cycle ahead, so a descriptor and its link
go in with one write. The words of a dropped packet are rewritten in place
as skip words (bit 76) and are freed when the head passes them.

A descriptor costs one write and one read of the single-port store, so
one-line buffers run at half rate. A reissue takes its address-table bank for
a cycle, and the generator waits.

Reassembly slice
~~~~~~~~~~~~~~~~

``txg_slice`` holds eight macros and these units.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - unit
     - content
     - storage
   * - line store
     - 256 lines in four banks of two macros (low and high half of the line)
     - eight 64x256 SRAMs
   * - write path
     - input register and a three-line write buffer
     - flops
   * - slot state
     - valid bit and metadata (offset, bytes, end of packet, destination) of
       every slot
     - flops
   * - rings
     - one-hot head pointer of each local queue
     - 256 flops
   * - packet scheduler
     - round-robin choice of the next packet, one packet ahead, looking past
       the packet being framed
     - flops
   * - framer
     - read register, line FIFO of four lines, rotator, packer with residue,
       output register and two-entry skid
     - flops
   * - feedthrough
     - 583 buffered wires west to east and one east to west
     - buffers only

The head loop (valid lookup, clear and increment) closes in one cycle, and its
only other input is one registered stall. A read yields its bank to a waiting
write only when every pending write needs that bank, and the yield is
predicted one cycle ahead.

Top
~~~

The top holds the H2D input register with the engine check and the slice
decode, the descriptor skid stage, the arbiter with a two-entry buffer for each
slice stream (a slice's ready is high while its buffer has room), the line
stock (counts of the slots in use and the lines held, from the allocation,
H2D, stray and free events that the top routes), the output register and
skid, the APB3 interface with its crossing into the core domain, the
register file, and the reset synchronizers with a registered reset tree.
SRAMs, clock gates and synchronizers stand behind wrappers.

Clocks and timing budgets
-------------------------

``core_clk`` enters at the southwest corner from the link controller.
``apb_clk`` enters on the south edge and is asynchronous to it.

The flow builds every level against a 1,000 ps period (``CORE_PERIOD_PS`` in
the ``Makefile``), and the base signs off at 1,041.7 ps. The base's setup
uncertainty of 31.25 ps is kept for both revisions.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - 960 MHz
     - 1.0 GHz
   * - period
     - 1,041.667 ps
     - 1,000 ps
   * - setup uncertainty (3% of the base period)
     - 31.25 ps
     - 31.25 ps
   * - hold uncertainty
     - 8 ps
     - 8 ps
   * - register to register, after uncertainty
     - 1010.4 ps
     - 968.75 ps
   * - ``h2d_*`` in, ``d2h_*`` out (40%)
     - 416.7 ps
     - 400 ps
   * - ``desc_*`` in and out (45%)
     - 468.75 ps
     - 450 ps
   * - ``tx_*`` in and out (50%)
     - 520.8 ps
     - 500 ps
   * - ``apb_*`` in and out (40% of 10 ns)
     - 4 ns
     - 4 ns
   * - clock insertion, port to any sink
     - 595 ps
     - 595 ps
   * - clock skew, flat
     - 100 ps
     - 100 ps
   * - last line of the first beat to first beat
     - 12 cycles
     - 12 cycles

The port budgets are external delays. They count from the mean clock arrival
at the port registers, and the minimum external delay is zero. The block keeps
the rest of the period, less the uncertainty, for its own side of a port path.
At 1.0 GHz this is 568.75 ps from an ``h2d_*`` pin to the H2D register and
468.75 ps from the stream output register to a ``tx_*`` pin. Sign-off also
requires the registers of one port path to be clocked within 30 ps of their
mean, so the registers of each interface hang on one branch of the trunk.

Clock insertion. The cap of 595 ps runs from ``core_clk`` to the latest
sink, late at SS with the 5% derate. It is split at each partition into the
top trunk, up to the first clock cell inside the partition, and the
partition's own tree, from that cell to its latest register or SRAM. The
split below comes from the trees as built and extracted, because the first
split (250 ps for the trunk, 310 ps for a partition tree and 35 ps of margin)
was set before the top's floorplan and no trunk met its 250 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - partition
     - trunk
     - tree
     - margin
     - measured, trunk and tree
   * - slice (each of four)
     - 320 ps
     - 265 ps
     - 10 ps
     - 294 to 316 ps and 256 to 259 ps
   * - request partition
     - 370 ps
     - 215 ps
     - 10 ps
     - 347 ps and 209 ps

The measured figures are those of the base in functional mode at SS. The
trunk and the tree of a partition may trade against each other only within
its total of 585 ps. The request partition's share moved 10 ps from the
trunk (380 ps) to the tree (205 ps) when the store's closing logic and wider
counts grew its tree to 209 ps while its trunk used 347 ps (runs/055). The balancing described below does not bring every
register to one arrival. It leaves the partitions' registers within the skew
split below, so the request partition's registers end about 10 ps before the
latest slice's. The ECO rounds keep every clock tree cell, and the revision is
held to the same budgets. ``make measure-flat`` and ``make measure-flat-eco``
judge each trunk, tree and skew share in both modes at SS and FF, for the
base and for the revision, and fail on a miss. The request partition's trunk
is the longest, since its branch is padded to meet the top's registers while
its own tree is the shortest. The margin is small because the cap is judged
on the extracted layout with the derate included.

The trunk as built is a chain of SLVT inverters (``INVx13``) at most 100 um
apart, laid by the top's clock tree step from the corner pin through the
west column to a branch point where the west and middle channels cross, and
from there along the channels to a buffer beside each partition's clock
pin, so that no trunk cell stands on a partition. The tree builder clocks
the top's own registers without the partitions. Each early branch, and the
root of the register tree, is then padded with buffers until the
partitions' registers (branch arrival plus the view's clock tree path) and
the top's registers meet at the latest of them. The unpadded branch to
slice 1 takes about 60% of its delay in cells and 40% in the minimum-width
wires between them. A wide wire rule on the trunk brought the slices'
branches to about 250 ps but broke flat hold at FF, and was not taken
(runs/046).

Clock skew. Of the 100 ps, 50 ps is allowed among the registers of one
partition and 30 ps between the earliest registers of the partitions, which
leaves 20 ps of margin. Each partition's timing view carries its measured
insertion, and the top balances its trunk taps to it. The SRAMs are clocked
ahead of their registers on purpose (see below), so they count for the
insertion and not for the skew among registers. Counted with the registers,
the SRAMs' earlier arrival would take the spread past 100 ps (see
``doc/integration.rst`` for the figures).

Hold at the SRAM pins. Every SRAM input needs 50 ps of hold at every corner.
A scan flop launches in about 33 ps at FF, so a direct path from a flop misses
hold by about 25 ps once the 8 ps uncertainty is added. Each SRAM is therefore
clocked from its own tap about 45 ps ahead of the registers that feed it. The
hold slack of the shortest path becomes 45 + 33 - 50 - 8 = 20 ps before
derates. The SRAM inputs lose the same 45 ps of setup, while the read path,
which is the slice's critical one, gains it. The HB delay cells (``HB1xp67`` to
``HB4xp67``), which the platform's defaults exclude, are allowed for the hold
repair that remains, because they give more delay per site than buffers at the
crowded pin edges. Hold buffers are counted for each level.

At the top, hold is repaired once the routes are extracted, not on the global
routes. The global routes' estimate puts the top's register tree about 45 ps
late against the partitions' clock pins, and a repair on it delays every
stream output of the east slices for nothing (runs/044).

Head-line latency. The last line that a packet's first beat needs must reach
the stream within 12 cycles when nothing else is in the way. The stages count
from the cycle in which that line is on ``h2d_*``.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - stage
     - cycles
     - cumulative
   * - top H2D register
     - 1
     - 1
   * - slice input register
     - 1
     - 2
   * - SRAM write and valid bit
     - 1
     - 3
   * - packet scheduler
     - 1
     - 4
   * - head lookup and SRAM read
     - 2
     - 6
   * - rotate and pack
     - 2
     - 8
   * - slice output register
     - 1
     - 9
   * - top stream buffer and output register
     - 2
     - 11
   * - spare
     - 1
     - 12

With no other work in the engine at most R slots are in use, so the engine
is not under load and a slice starts a packet before it is complete. Waiting
for the packet's last line therefore never adds to this figure.

Floorplan
---------

Utilization is the area of placed standard cells (taps included, fill and
decap excluded) plus the macros, over the core area, measured on the routed
database. The targets are 52% for the slice and 54% for the request partition,
each within two points.

A partition's core area follows from its cell and SRAM area and its target
utilization U::

    A_core = (A_sram + A_cells) / U
    W      = sqrt(k * A_core)
    H      = A_core / W

``A_cells`` is the placed cell area on the routed database, which is the
synthesized area grown by scan, the clock tree and timing and hold repair, and
``k`` is the aspect ratio. W and H are rounded to whole sites (0.054 um) and
rows (0.27 um).

The first synthesis at Q = 4 gave these sizes (runs/001-queue-count.rst).
The slice holds about 3,800 more flops than the 9,100 that were planned, and
the top's stream buffers were not counted in the plan.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - level
     - cells
     - flops
     - note
   * - ``txg_slice``
     - about 42,700
     - about 12,900
     - about 6,900 um2 of cells and 12,139 um2 of SRAM
   * - ``txg_req``
     - about 15,500
     - about 4,300
     - grows with Q
   * - ``txg_top``
     - about 17,400
     - about 6,900
     - the stream buffers take 4,672 flops

The outlines are set in ``flow/txg_slice.tcl``, ``flow/txg_req.tcl`` and
``flow/txg_top.tcl``, and each is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - level
     - die
     - how it is set
   * - ``txg_slice``
     - 250.8 x 167.9 um (k = 1.5)
     - fixed size, from the synthesized cell and SRAM area at 52%
   * - ``txg_req``
     - 143.478 x 97.2 um
     - fixed size, 2,617 sites by 352 rows, the outline frozen at RTL freeze
   * - ``txg_top``
     - 727.9 x 364.0 um (k = 2.0)
     - fixed size, the partitions arranged from the sizes of their views

The routed request partition measures 55.9% in this outline (runs/054), within its
target, with SS setup +76.9 ps and FF hold +9.7 ps at the 1,000 ps build
period and 4.1% SLVT.

Top arrangement
~~~~~~~~~~~~~~~

The slices form a 2x2 grid, all placed R0, with slice 0 at the northwest. The
west column holds ``txg_req`` at the top and the southwest region of top logic
below it (H2D register, descriptor stage, APB interface, register file and
reset synchronizers). The east strip holds the arbiter, its stream buffers,
the output stage and the east reset synchronizer.

::

   +-------------+--+----------------+--+----------------+------+
   | txg_req     |  | slice 0        |  | slice 1        | east |
   | (d2h west)  |  |                |  |                | strip|
   +-------------+  |                |  |                |      |
   |             |  |=H2D, thru in=> |  |=> thru out     | arb, |
   | southwest   |  +----------------+--+----------------+ bufs,|
   | region      |    middle channel: control and clock  | out  |
   | H2D reg,    |  +----------------+--+----------------+ stage|
   | desc, APB,  |  | slice 2        |  | slice 3        |      |
   | registers   |  |=H2D, thru in=> |  |=> thru out     |      |
   +-------------+--+----------------+--+----------------+------+
   clock at the southwest corner        channels are 12 um

Every west slice takes two wide buses on its west edge: its own H2D bus, and
the H2D bus of its east neighbour on ``thru_in_fwd``. Both come from the H2D
register in the southwest region. A 12 um channel cannot carry even one of
them along its length (see Channels), so the request partition must not stand
beside these pins. The slices stand 10.8 um above the core's south edge. Slice
0 spans about 192 to 360 um from the die's south edge, and its pin bands take
its lowest 68 um, so ``txg_req``, 97.2 um high, sits at the top of the west
column from about 266 um, and both buses rise to slice 0 through the
southwest region, which is top area.

Across the die the flow places the west margin, the request partition, a
12 um channel, a slice, the 12 um middle channel, a slice and a 2 um gap. The
east strip takes the rest of the 727.9 um width. Each partition's origin is
rounded towards its west or south neighbour, so that no channel exceeds 12 um.

Pin edges
~~~~~~~~~

Wide buses cross a channel straight, at the same heights on both sides, and
never run along it.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - level
     - edge
     - pins
   * - ``txg_top``
     - west, beside the southwest region
     - ``h2d_*``
   * - ``txg_top``
     - west, beside ``txg_req``
     - ``d2h_*``
   * - ``txg_top``
     - east
     - ``tx_*``
   * - ``txg_top``
     - south
     - ``desc_*``, ``apb_*``, ``apb_clk``, resets, scan and test
   * - ``txg_top``
     - southwest corner
     - ``core_clk``
   * - ``txg_slice``
     - west, lowest 68 um
     - ``h2d_*`` interleaved with ``thru_in_fwd`` and ``thru_out_back``
   * - ``txg_slice``
     - west, middle (84 um, M6)
     - ``core_clk``
   * - ``txg_slice``
     - east, lowest 68 um
     - ``thru_out_fwd`` at the heights of ``h2d_*``, interleaved with
       ``tx_*`` and ``thru_in_back`` at the heights of ``thru_in_fwd``
   * - ``txg_slice``
     - south, 50 to 85 um
     - ``alloc_*``, ``free_*``, ``cfg_stray``, reset and scan
   * - ``txg_req``
     - west
     - ``d2h_*``
   * - ``txg_req``
     - east
     - ``alloc_*``, ``free_*`` and ``rty_*``
   * - ``txg_req``
     - south
     - ``desc_*``, ``cfg_*``, clock, reset and scan

The slice's wide buses sit on pin slots taken from every second M4 track
(0.096 um) and every second M6 track (0.128 um) from 3.6 um up, merged by
height, which gives about 18 slots per um. On each side edge the two bands take
alternate slots. ``h2d_*`` on the west and ``thru_out_fwd`` on the east take
the same slots, so bit k of ``thru_out_fwd`` leaves at the layer and height at
which the east neighbour's H2D bit k enters. ``thru_in_fwd`` enters one slot
above its output bit, and the feedthrough runs straight across on M6 over the
south row of macros. The west edge holds 1,106 pins and the east 1,170, which
takes the edges up to about 68 um.

The first arrangement, with the H2D pins and ``thru_in_fwd`` in separate bands,
ran the feedthrough diagonally across the slice and overflowed 633 tracks at a
trial global route. Interleaved bands brought the overflow to 201
(runs/002-first-layouts.rst).

The top's edge pins sit on M4 and M6 on the west and east edges and on M5 and
M7 on the south edge.

Channels
~~~~~~~~

Every channel between partitions is 12 um wide. A channel that runs east to
west routes on M2, M4 and M6, and the top places cell rows in it for its
buffers.

.. list-table::
   :header-rows: 1
   :widths: 12 16 20 36 16

   * - layer
     - pitch
     - tracks in 12 um
     - lost
     - left
   * - M2
     - 0.036 um
     - 333
     - 44 to the cell rails, one each 0.27 um
     - 289
   * - M4
     - 0.048 um
     - 250
     - none
     - 250
   * - M6
     - 0.064 um
     - 187
     - 27 to two straps each 5.4 um
     - 160
   * - total
     -
     - 770
     -
     - 699

With the router's 25% adjustment, about 520 tracks remain. A 521-bit H2D bus
alone would take them all. The middle channel therefore carries only control,
reset, scan and the clock trunk, about 100 nets (the allocation payload and
valids, free returns, stray pulses, scan chains, ``scan_en`` and reset of
slices 1 and 3). A north-to-south channel has about the same budget on M3, M5
and M7. The top's global route shows the use of every channel.

Inside the partitions
~~~~~~~~~~~~~~~~~~~~~

The slice's eight macros stand in two rows of four along its south and north
edges, each row 2.16 um off the core edge. In each row two macros face a
shared pin channel of about 48 um in the west and two face one in the east,
and the two in the middle stand back to back and abut. Banks 0 and 1 face the
west channel, one above the other, and banks 2 and 3 the east one, so each
first stage of the read multiplexer sits in the central band at its channel
and the last stage between them, next to the framer. The input register sits
at the west end and the output skid at the east end. The feedthrough runs on
M6 over the macros, which block M1 to M4 only.

In ``txg_req`` the address table stands in two stacks of two SRAMs whose pin
edges face a shared channel, and the descriptor store backs onto the east
stack with its pins towards the logic in the east. Stacked SRAMs stand
2.16 um apart, because a top pin of the lower SRAM shorts to the supply of the
one above when they abut (runs/002-first-layouts.rst).

Partitions route on M1 to M6 and the top on M1 to M7.

Power
-----

The static IR drop is at most 3% per rail. Drops add through the hierarchy,
so 1.5% is allowed inside each partition, from its M6 straps down, and 1.5% on
the top's grid, from its M7 straps to the partitions' M6 straps. The top's
supply pins are its M7 straps, where the chip's grid lands. The analysis takes
5 mW for the 256x128 macro, 4 mW for each 64x256 and 3 mW for each 256x64,
which gives 17 mW for ``txg_req``, 32 mW for each slice and 145 mW of macro
power in all. The cell activity comes from the throughput workload of the
testbench.

Clock gating and scan
---------------------

Wide registers that load under an enable (the H2D register, the write buffer,
the line FIFO, the skids and the top's stream buffers) are clocked through
``ICG`` cells behind the clock-gate wrapper, which saves their hold muxes. The
gate's test enable (``SE``) is driven by ``scan_en``, so every flop shifts in
scan mode.

Every flop except the reset synchronizers is an ``SDFH`` scan flop. These
flops have no asynchronous reset, so the functional resets are synchronous.
In ``test_mode`` the synchronized resets are driven from the reset ports.

A chain holds at most 1,100 flops and one clock, so a level needs at least
ceil(flops / 1,100) chains. The top brings every chain to its own ``scan_in``
and ``scan_out`` bit. The chain counts in ``rtl/txg_pkg.sv`` follow from the
flops of the first synthesis (runs/001-queue-count.rst), and a change alters
the width of ``scan_in`` and ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - level
     - flops
     - chains
     - capacity
   * - ``txg_slice``
     - about 12,900
     - 12 (``SLICE_CHAINS``)
     - 13,200
   * - ``txg_req``
     - about 4,300
     - 7 (``REQ_CHAINS``)
     - 7,700
   * - ``txg_top``
     - about 6,900
     - 8 (``TOP_CHAINS``), chain 0 on ``apb_clk`` and 7 on ``core_clk``
     - 8,800
   * - all
     -
     - 63 (``ALL_CHAINS``)
     -

Modes and corners
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 16 16

   * - mode
     - ``core_clk``
     - ``apb_clk``
     - ``scan_en``
     - ``test_mode``
   * - func
     - 1,041.667 ps, or 1,000 ps in the revision
     - 10 ns
     - 0
     - 0
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - 1

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - corner
     - conditions
     - checks
   * - SS
     - 0.63 V, 100 C
     - setup and hold in both modes
   * - FF
     - 0.77 V, 0 C
     - hold in both modes
   * - TT
     - 0.70 V, 25 C
     - clock-pin slew and power

On-chip variation is 5%, early and late, on cells and nets. The SRAMs have
typical views only, so their instances get a 10% derate, and figures that rest
on those views are estimates. SLVT is at most 28% of the cells of every level,
and the flops and the partitions' clock trees use LVT. The top's trunk uses
SLVT inverters, because LVT lengthens it past its budget (see Clocks and timing budgets), and
they count towards the top's share.

The 1.0 GHz revision
--------------------

After freeze and sign-off at 960 MHz, the clock rises to 1.0 GHz by timing ECO
rounds on the routed databases. Each round stays within these limits:

- at most 3% of a level's instances sized, Vt-swapped, buffered or moved by
  less than 5 um (about 1,280 in a slice, 460 in ``txg_req`` and 520 in the
  top at the synthesized cell counts),
- no flop added or removed,
- the clock tree's structure kept, although its buffers may be resized.

Each round is proved equivalent to the frozen netlist, and its WNS, TNS and
change count are recorded in ``runs/``. The frozen RTL and scripts stay as they
are, the ECO is a script on the routed database, and the revision has its own
sign-off configuration with the same limits.

An ECO cannot add a flop or remove an idle cycle, so two conditions must hold
before the netlist is frozen:

- The workload shows no idle cycle on ``tx_*`` in its steady-state window. At
  960 MHz the 61 GB/s goal would still pass with about 0.7% idle cycles, but
  the revision must deliver exactly 64 bytes a cycle, which is 64 GB/s.
- Analysis of the placed and routed base at 1,000 ps shows that the remaining
  violations can be fixed within the ECO limits. Every level is built against
  1,000 ps for this reason.

The first condition holds on the testbench's workload run, which shows no
idle cycle in its window, and on 319 of the 320 workload draws of
*Verification*, section Throughput draws. One draw at Q = 10 idles for 3
single cycles (61.41 GB/s at 960 MHz, 63.99 GB/s at 1.0 GHz); it is listed
there as a miss (runs/055).

Keep the base's SLVT share at 25% or less. An ECO round may then swap up to 3%
of a level's cells to SLVT and still meet the 28% limit.
