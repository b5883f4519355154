Partitions and their pins
=========================

``txg_top`` holds one request partition (``u_req``, module ``txg_req``) and
four reassembly slices (``u_slice0`` to ``u_slice3``, module ``txg_slice``).
The port lists are in ``rtl/txg_req.sv`` and ``rtl/txg_slice.sv``, and the
edges and heights of the pins are given in *Block plan*, section Pin edges.
Every
partition input that carries a reset is synchronous, and every partition
output is driven by a flip-flop unless this page says otherwise.

Request partition
-----------------

``desc_*`` comes from the top's two-entry descriptor skid stage and is a
plain valid/ready handshake. ``desc_ready`` is a flip-flop output. It is low
for a cycle after each descriptor taken. It stays low while the descriptor
at the pins is to be stored and the store has no free word (unless it is
an end of packet that closes its queue, because no queue holds a complete
packet), while the descriptor is for a closed queue, and while the words of
a dropped packet are marked void. A descriptor that is held
back waits at the head of the top's stage, so the port takes it and one more
descriptor and then stops.

``d2h_*`` goes straight to the top's ports. ``d2h_tag[11:10]`` is
``cfg_engine``. ``d2h_crd_rtn`` comes straight from its port, so the
partition registers it first.

``rty_valid`` and ``rty_tag[9:0]`` come from the top's H2D register, one cycle
after the port, for a response with ``h2d_retry`` high and the engine number
matched.

``alloc_*`` carries one record per cycle. ``alloc_valid[s]`` selects slice s;
the payload is shared. A record is sent in the same cycle as, or before, the
D2H request of its line, so it reaches the slice well ahead of the response.

============  ======================================================
field         meaning
============  ======================================================
slot          the slot of the line (local queue times R plus index)
offset        first byte of the packet's data in the line
bytes         byte count in the line, 1 to 64
eop           the line is the packet's last
dest          stream destination of the packet (first line only)
mark          no new slot: set eop on the slot named by ``slot``
============  ======================================================

A mark record is sent for a zero-length descriptor with end of packet. It
names the last slot allocated to the queue, which already holds the packet's
last line, and uses no ring credit and no read. The slice offers no packet
until its end-of-packet slot is known, so the mark always arrives before that
slot is read.

``free_valid[s]`` and ``free_queue[4s+3:4s]`` return one ring credit of local
queue ``free_queue`` of slice s. The request partition adds it to the credit
of queue ``4 * free_queue + s``.

``cfg_enable`` and ``cfg_engine`` come from registers in the top.
``cfg_idle`` is high when every ring credit is back and no packet is part
issued. ``cfg_credits`` is the D2H credit count. The ``cfg_drop_*`` and
``cfg_retry`` outputs pulse for one cycle per event.

Reassembly slice
----------------

``h2d_valid``, ``h2d_slot`` and ``h2d_data`` come from the top's H2D register
(or, for slices 1 and 3, through the feedthrough of slices 0 and 2). Only
data responses for this slice arrive here.

The stream pins ``tx_*`` form an AXI4-Stream with ``tx_tready`` from a
flip-flop in the top. A beat moves when ``tx_tvalid`` and ``tx_tready`` are
high in one cycle. ``tx_tvalid`` and the beat come from the slice's
two-entry output skid, so ``tx_tready`` reaches only the skid's control.
``tx_complete`` is high when every line of the packet of the beat at the pins
has arrived (or has already been sent). The slice chooses its next packet
itself and may present its first beats before the top has chosen it, so
``tx_tready`` can be high for a slice that the arbiter has not granted.
``tx_incomplete_ok``, also from a flip-flop in the top, lets the slice start
a packet whose lines have not all arrived. The slice registers it before use.

The feedthrough carries ``THRU_BITS`` wires from ``thru_in_fwd`` to
``thru_out_fwd`` (west to east) and two wires from ``thru_in_back`` to
``thru_out_back`` (east to west), with buffers only. The backward bits are
``tready`` (bit 0) and ``incomplete_ok`` (bit 1). On the forward path the
bits are, from bit 0 up: ``tvalid``, ``tdata[511:0]``, ``tkeep[63:0]``,
``tlast``, ``tdest[3:0]``, ``complete``. When the path carries an H2D bus
(slices 0 and 2), bit 0 is ``h2d_valid``, bits 512 to 1 are ``h2d_data`` and
bits 520 to 513 are ``h2d_slot``; the bits above are tied low by the top.

``cfg_stray`` pulses for a data response to a slot with no outstanding read.

Top
---

The H2D register at the west edge holds ``h2d_*`` for one cycle. It compares
``tag[11:10]`` with the engine number and decodes ``tag[9:8]``. A data
response goes to the named slice's ``h2d_*`` pins; a retry goes to
``rty_*``. Slices 0 and 2 take their own H2D bus on ``h2d_*`` and slice 1's
and slice 3's on ``thru_in_fwd``.

The arbiter in the east strip takes the streams of slices 1 and 3 from their
``tx_*`` pins and those of slices 0 and 2 from the ``thru_out_fwd`` of slices
1 and 3. Each has a two-entry buffer in the top, and each slice's ready is
high while its buffer has room, so that every slice can move the first two
beats of its next packet into the top before it is granted. The arbiter
chooses among the buffered heads, whose complete flag follows the slice's
``tx_complete`` while the packet's next beat waits at the pins, and switches
on ``tlast`` without an idle cycle. A slice's ``tx_incomplete_ok`` is set
from the arbiter's registers: it is high in the cycle after one in which the
engine was not under load (*Interface and registers*, section Stream), no
other slice's buffered head was complete and no packet of another slice was
being sent. Readies and ``tx_incomplete_ok`` of slices 0 and 2 go
through ``thru_in_back`` of slices 1 and 3.

While the core reset is asserted, and before the reset tree has reached the
partitions, ``desc_ready``, ``d2h_valid`` and ``tx_tvalid`` are held low by
gates on the outputs of reset synchronizers at the west and east edges.

Rules from the protocol models
------------------------------

The Murphi models in ``model/`` (see Protocol models) settled these rules,
which the slice and the request partition must keep:

- The line-store read gives way to a write only when the write buffer and the
  line in the input register together exceed the buffer and every one of them
  needs the read's bank. The yield is predicted one cycle ahead from the
  buffer after this cycle's writes, the line at the H2D pins and the next read,
  and the registered yield both holds the read and stalls the head loop.
- The line FIFO after the read register stalls the head loop when the lines
  already committed (FIFO, read result and read request) plus two exceed its
  depth.
- The scheduler looks for an end-of-packet slot only between a ring's head and
  its last allocated slot, and for the queue being framed only past the end of
  the current packet, because an end-of-packet bit behind the head stays set
  until its slot is released.
- A mark record follows the last line record of its packet, with no record of
  the same queue in between.
- The order of data and retry responses, the order in which pending retries are
  reissued, and the times at which the link returns credits are free.
