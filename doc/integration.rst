Integration notes
=================

``txg_top`` is delivered as a hard block with its own power grid, for one
400 GbE port. You place two of them on a NIC, one for each port, beside the
link controller on their west edges. The ports and registers are specified in
*Interface and registers*, and this page covers what the chip around the block
must do.

Instantiation
-------------

The block has no parameters at instantiation. Its sizes are fixed in the
netlist (Q = 4, so 16 queues with rings of 64 lines, which share a store of
256 descriptor words), and the ``ID`` register reports them. Connect the
ports by name as *Interface and registers*, section Ports, lists them.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - interface
     - connects to
     - notes
   * - ``h2d_*``, ``d2h_*``
     - link controller, west edge
     - same ``core_clk``, adjacent
   * - ``desc_*``
     - descriptor source, south edge
     - same ``core_clk``
   * - ``tx_*``
     - transmit pipeline, east edge
     - same ``core_clk``, distant
   * - ``apb_*``
     - register bus, south edge
     - ``apb_clk``
   * - ``scan_in``, ``scan_out``
     - chip test controller
     - one bit per scan chain, 63 in all (``ALL_CHAINS``)
   * - ``scan_en``, ``test_mode``
     - chip test controller
     - tie both to 0 in functional operation

Bits 7 to 0 of ``scan_in`` and ``scan_out`` belong to the top's chains (bit 0
shifts on ``apb_clk``, bits 7 to 1 on ``core_clk``), bits 14 to 8 to the
request partition, and bits 62 to 15 to slices 0 to 3, 12 bits each, all on
``core_clk``. In ``test_mode`` the block's
synchronized resets are driven straight from ``core_rst_n`` and
``apb_rst_n``, so the test controller controls them from the reset ports.

Revisions
---------

The block comes in two revisions, built from one frozen netlist.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - revision
     - ``core_clk``
     - use
   * - base
     - 960 MHz
     - with the link controller's current stepping, which ships at 960 MHz
   * - 1.0 GHz
     - 1.0 GHz
     - with the link controller's next stepping. It is the base's routed
       layout after one timing ECO round at each level, with the same
       netlist function, pins and clock tree.

The two revisions have the same outline, pins, power grid and scan chains,
so you can exchange them in a floorplan without change.

Clocks
------

``core_clk`` enters at the southwest corner, on the south edge 6 um from the
west edge. It must be the same clock that the link controller, the descriptor
source and the transmit pipeline use for their interfaces with the block.
``apb_clk`` runs at 100 MHz and has no phase relation to ``core_clk``. Both
clocks must run whenever either reset is asserted. Outside a reset either
clock may stop, but not during an APB access. In scan shift both clocks run
at 100 MHz.

Inside the block the clock runs along a trunk in the channels to each
partition's clock pin, and from there through the partition's own tree. The
table gives the late arrival at SS in the functional mode, from the
``core_clk`` pin, for the first clock cell inside each partition (the trunk)
and for the partition's latest register or SRAM, and the spread of the
partition's registers.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - partition
     - trunk, SS
     - latest sink, SS
     - register spread, SS
     - trunk, FF
     - latest sink, FF
     - register spread, FF
   * - ``u_req``
     - 353.7 ps
     - 551.6 ps
     - 27.4 ps
     - 246.4 ps
     - 375.8 ps
     - 19.1 ps
   * - ``u_slice0``
     - 303.0 ps
     - 557.4 ps
     - 35.4 ps
     - 212.2 ps
     - 386.4 ps
     - 23.1 ps
   * - ``u_slice1``
     - 284.8 ps
     - 542.3 ps
     - 35.4 ps
     - 221.9 ps
     - 398.3 ps
     - 23.1 ps
   * - ``u_slice2``
     - 308.8 ps
     - 563.2 ps
     - 35.4 ps
     - 217.6 ps
     - 391.8 ps
     - 23.1 ps
   * - ``u_slice3``
     - 284.2 ps
     - 541.6 ps
     - 35.4 ps
     - 221.3 ps
     - 397.6 ps
     - 23.1 ps

The figures are the same in both revisions and in both modes, because the
ECO rounds change no clock tree cell (``make measure-flat`` and
``make measure-flat-eco``, runs/052).

The latest sink of the block is reached at 570.5 ps at SS (399.0 ps at FF),
within the 595 ps insertion limit, and the registers of the whole block
spread over 72.8 ps at SS (34.9 ps at FF), within the 100 ps skew limit. The
SRAMs are clocked about 45 ps ahead of their registers, to give their inputs
hold margin, and are not counted in that spread. Counted with the
registers, the spread is 108.7 ps at SS and 64.1 ps at FF on these layouts
(SRAM clock pins at 424.3 to 464.6 ps at SS, runs/054), over the 100 ps
limit if the limit is read to cover the SRAMs, as in release 1.0 (108.4 ps
at SS, runs/047).

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous. The block
synchronizes each one to its own domain, so the release is taken in step with
that domain's clock. Each reset may be asserted alone, together with the
other, or in any order.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - reset
     - minimum length
     - what the other side sees
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles and 6 ``apb_clk`` cycles
     - ``desc_ready``, ``d2h_valid`` and ``tx_tvalid`` low from the first
       clock edge of the reset until at least 4 cycles after its release,
       and an APB access ends with ``apb_pslverr``
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles and 16 ``core_clk`` cycles
     - the core domain and its registers unchanged

``core_rst_n`` is shared with three neighbours, and each must reset its own
side of the interface with it. Without these rules a lone core reset lets a
stale response fill a reused slot, a truncated frame reach the wire, or the
rest of a half-sent packet leave as a valid frame.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - neighbour
     - rule at a core reset
   * - link controller
     - Discards the responses to every request made before the reset, and
       sends no credit and no response until 16 ``core_clk`` cycles after the
       release. It then advertises its D2H credits again from zero, because
       the block's credit count is zero after the reset. It returns at most
       2,047 credits in all.
   * - descriptor source
     - Withdraws a descriptor that it was presenting, and starts every queue
       again at the first descriptor of a packet. A packet of which some
       descriptors were taken before the reset is sent again whole or not at
       all.
   * - transmit pipeline
     - Drops a packet that is open (a packet whose ``tx_tlast`` beat has not
       been taken).

After a core reset the APB side may still see the core in reset for up to 3
``apb_clk`` cycles. An access in that window ends either with ``apb_pslverr``
and no effect, or normally.

Descriptors
-----------

The descriptor port is shared by all 16 queues, and so are the 256 words of
the descriptor store, and no queue has a limit of its own. When a descriptor
is to be stored while the store has no free word, the block takes it and one
more descriptor and then holds ``desc_ready`` low for every queue until a
word frees, which happens each time a queue's head descriptor is read. Once
no word is free and no queue holds a complete packet, an end of packet still
goes in and closes its queue until that packet has been read; the block
holds ``desc_ready`` low while a descriptor for a closed queue waits. It
also holds ``desc_ready`` low while the words of a dropped packet are marked
void (*Interface and registers*, section Descriptors). A queue whose packets
are slow to read can take a large share of the store: the rate of
*Interface and registers*, section Throughput, holds for sources that
present the queues' descriptors in random order or feed the least-loaded
queue, while a source that always presents one queue first fills the store
with that queue's descriptors. When the load begins the stream waits once,
until 352 slots are in use, the reads have stopped for 15 cycles in a row,
or 511 cycles have passed (*Interface and registers*, section Stream); with
such a source the reads go on at a line per cycle, so the wait ends on the
352 slots, and the 256 random-order and 64 least-loaded draws of ``make
throughput`` send a beat in every cycle of their windows (runs/056).

Engine number
-------------

Every D2H tag carries the engine number in bits 11 and 10, and the block drops
any response whose tag carries another number. Both engines of a NIC leave
reset with number 0 and disabled. Software must therefore write distinct
numbers into ``ENGINE`` before it sets ``CTRL.ENABLE`` in either engine. The
link controller routes each response to the engine that its tag names.
``ENGINE`` can be written only while ``CTRL.ENABLE`` is zero and
``STATUS.IDLE`` is one, and any other write ends with ``apb_pslverr``.

Supply and pin landing
----------------------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are its M7
straps, and your grid lands on them with vias from M8. The block uses M1 to
M7, so the chip routes over it on M8 and M9 only.

The block's die is 740.88 x 370.44 um. Every signal pin is on an edge, as
the LEF view places it.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - pins
     - edge
     - layer
     - count
   * - ``h2d_*``
     - west
     - M4
     - 526
   * - ``d2h_*``
     - west
     - M4
     - 60
   * - ``tx_*``
     - east
     - M4
     - 583
   * - ``desc_*``
     - south
     - M5
     - 130
   * - ``apb_*``, ``apb_clk``, ``apb_rst_n``
     - south
     - M5
     - 83
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south
     - M5
     - 128
   * - ``core_clk`` (at x = 6.0 um), ``core_rst_n``
     - south
     - M5
     - 2

Power and IR drop
-----------------

The static IR drop is at most 3% per rail. The block shares it out between
its levels, because their drops add: 1.5% inside each partition, from its M6
straps down, and 1.5% on the top's grid, from its M7 straps to the
partitions' straps. The drop of your grid down to the block's M7 straps comes
on top of the 3%. The power below is that of the throughput workload of the
testbench, at TT with the SRAMs at their specified power, as the sign-off
command computes it.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 23 23

   * - level
     - power, base
     - power, 1.0 GHz
     - IR drop, base
     - IR drop, 1.0 GHz
   * - ``txg_slice`` (each)
     - 73.22 mW
     - 74.88 mW
     - 1.25% of its 1.5%
     - 1.30% of its 1.5%
   * - ``txg_req``
     - 35.62 mW
     - 36.36 mW
     - 0.65% of its 1.5%
     - 0.68% of its 1.5%
   * - ``txg_top``, whole block
     - 351.1 mW
     - 358.2 mW
     - top grid 0.230% under the partitions and 0.731% at its own cells,
       of its 1.5%
     - top grid 0.236% under the partitions and 0.760% at its own cells,
       of its 1.5%

The SRAMs count at their specified power (5 mW for the 256x128, 4 mW for
each 64x256 and 3 mW for each 256x64), so the figures are estimates. The
top grid's figures come from ``make measure-ir``, which spreads each
partition's power over its straps; see Known misses for the sign-off
check's own reading. The figures are those of runs/053, and the request
partition's those of runs/052. The slice's power comes from its own workload
run, on the fixed in-order link.

Port timing
-----------

The block is closed against the external delays below, for the minimum of 0
and the maximum given. They count from the mean clock arrival at the block's
own port registers, not from the ``core_clk`` pin, so your clock tree must
deliver the neighbours' clocks balanced to that arrival. The timing views
carry the block's insertion delay, which is at most 595 ps.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 16 28

   * - ports
     - share
     - 960 MHz
     - 1.0 GHz
     - drive and load
   * - ``h2d_*``, ``d2h_*``
     - 40%
     - 416.7 ps
     - 400 ps
     - ``BUFx2``, 4 fF
   * - ``desc_*``
     - 45%
     - 468.75 ps
     - 450 ps
     - ``BUFx2``, 4 fF
   * - ``tx_*``
     - 50%
     - 520.8 ps
     - 500 ps
     - ``BUFx2``, 10 fF
   * - ``apb_*``
     - 40% of 10 ns
     - 4 ns
     - 4 ns
     - ``BUFx2``, 4 fF

Every output is driven by a register. The ``d2h_*`` registers are in the
request partition, which sits beside the west edge, and the others are in the
top next to their edge. ``d2h_crd_rtn`` and ``tx_tready`` are registered inside
the block before they are used. The reset ports are asynchronous, and
``scan_en`` and ``test_mode`` are static in the functional mode.

In the scan shift mode every scan port has 30% of the 10 ns shift period in
each direction, counted from the mean arrival at the block's own scan
registers of the port's clock: ``scan_in[0]`` and ``scan_out[0]`` on
``apb_clk``, the others on ``core_clk``. The reset ports have 30% of the
shift period too, since ``test_mode`` takes the resets straight from them.

The port budgets count from a register at the mean clock arrival, and the
constraints written for the hand-off name that register for each port
(``-reference_pin``). The register is chosen with one corner loaded. A
session with several corners loaded can choose another one, whose arrival
differs by up to about 70 ps, and then reports a different slack on the
port paths.

Scan and test
-------------

Every flop except the reset synchronizers is a scan flop, and each chain
shifts on one clock. Hold ``scan_en`` and ``test_mode`` at 0 in functional
operation. For a scan load or unload, drive ``scan_en`` and ``test_mode`` to
1, run both clocks at 100 MHz or slower, and shift each chain from its
``scan_in`` bit to its ``scan_out`` bit. ``scan_en`` also opens every clock
gate. In ``test_mode`` the synchronized resets follow the reset ports
directly, so the tester controls them from ``core_rst_n`` and ``apb_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 26 26 16 32

   * - ``scan_in`` and ``scan_out`` bits
     - level
     - clock
     - flops in a chain
   * - 0
     - top, APB side
     - ``apb_clk``
     - at most 1,100
   * - 7 to 1
     - top
     - ``core_clk``
     - at most 1,100
   * - 14 to 8
     - request partition
     - ``core_clk``
     - at most 1,100
   * - 62 to 15
     - slices 0 to 3, 12 bits each
     - ``core_clk``
     - at most 1,100

The chains invert, because the scan flop has an inverting output. Each chain
is shifted end to end in simulation on the final netlists, for both
revisions.

Hand-off views
--------------

``make handoff`` collects the views of both revisions and writes them to
``build/handoff/base/LEVEL/`` (960 MHz) and ``build/handoff/eco/LEVEL/``
(1.0 GHz), for ``txg_top``, ``txg_req`` and ``txg_slice``. It needs the
routed levels and the ECO rounds (``make final views`` and ``make eco``, or
``make signoff``), and fails if a view is missing. ``build/handoff/MANIFEST.txt``
lists each file with its size and SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``LEVEL.gds``
     - layout, with the partitions and the SRAM abstracts merged in at the
       top
   * - ``LEVEL.lef``
     - abstract with pins, blockages and the supply straps
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing views of the functional mode, one for each corner, each
       written in a session of its own
   * - ``LEVEL.v``
     - routed netlist
   * - ``LEVEL.ss.spef``, ``LEVEL.tt.spef``, ``LEVEL.ff.spef``
     - parasitics of each corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode, evaluated on the routed tree, with the
       revision's period written out

For flat timing across the block, read the three netlists with the SPEF of
each level at its instance path (``u_req``, ``u_slice0`` to ``u_slice3``),
one corner in each session.

Known misses
------------

- The sign-off command's IR check at the top loads each partition's whole
  current at the column of its centre node and reads 2.85% on VDD and 3.17%
  on VSS there, against the top's 1.5% share. With each partition's power
  spread over its straps, the top's grid drops at most 0.230% under the
  partitions and 0.733% at its own cells (``make measure-ir``, runs/054).
- The SRAMs are clocked about 45 ps ahead of their registers. Counted with
  the registers, the spread is 108.7 ps at SS (SRAM clock pins at 424.3 to
  464.6 ps, registers at 460.2 to 533.0 ps, runs/054).
- The sign-off DRC of the top covers 570 of its 2,850 windows.
- The port budgets count from a register at the mean clock arrival, which
  the timer picks when it reads the constraints. With several corners
  loaded it picked a register 68.6 ps from the one-corner choice
  (runs/047), and a flat session in the layout tool gave a worst FF hold of
  -4.3 ps (``u_tx_out.port_beat[77]`` to ``tx_tdata[77]``) where the flat
  timing in OpenSTA gives +8.9 ps (runs/048). Judge the port paths with the
  hand-off constraints, which name the register, one corner at a time.

