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
netlist (Q = 4, so 16 queues with rings of 64 lines and FIFOs of 16
descriptors), and the ``ID`` register reports them. Connect the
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

Clocks
------

``core_clk`` enters at the southwest corner and runs at 960 MHz in the base
revision and 1.0 GHz in the later one. It must be the same clock that the link
controller, the descriptor source and the transmit pipeline use for their
interfaces with the block. ``apb_clk`` runs at 100 MHz and has no phase
relation to ``core_clk``. Both clocks must run whenever either reset is
asserted.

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

The descriptor port is shared by all 16 queues. When a descriptor is to be
stored in a queue whose FIFO is full, the block takes two more descriptors and
then holds ``desc_ready`` low for every queue until that FIFO drains
(*Interface and registers*, section Descriptors). A queue whose packets are
slow to read can therefore hold up the descriptors of every other queue.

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
straps, and your grid lands on them with vias from M8. The block uses M1 to M7,
so the chip routes over it on M8 and M9 only. Its static IR drop of 3% counts
from the M7 straps, and the drop of the chip's grid down to them comes on top.

The block's die is 727.9 x 364.0 um. The signal pins sit on M4 and M6 on the
west and east edges and on M5 and M7 on the south edge, and ``core_clk`` is at
the southwest corner. The LEF view gives the outline and the pin
positions.

Hand-off views
--------------

``make handoff`` builds the views of both revisions from the signed-off
databases and writes them to ``build/handoff/base/`` (960 MHz) and
``build/handoff/eco/`` (1.0 GHz). Each folder contains these files.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``txg_top.gds``
     - layout, with the partitions merged in
   * - ``txg_top.lef``
     - abstract with pins, blockages and the M7 supply straps
   * - ``txg_top.ss.lib``, ``txg_top.tt.lib``, ``txg_top.ff.lib``
     - timing views in the functional mode, one for each corner
   * - ``txg_top.v``, ``txg_req.v``, ``txg_slice.v``
     - netlists of the top and of the partitions
   * - ``txg_top.spef``, ``txg_req.spef``, ``txg_slice.spef``
     - parasitics of each level (the kit has one extraction corner, and the
       four slices share one layout)
   * - ``txg_top.func.sdc``, ``txg_top.shift.sdc``
     - constraints of the functional and the scan shift mode

For flat timing across the block, read the netlists with the SPEF of each
level at its instance path (``u_req``, ``u_slice0`` to ``u_slice3``).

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
