Full rate from any presentation order
=====================================

The throughput draws were widened to a second descriptor source, one that
keeps six descriptors or more waiting for every queue and presents the
waiting descriptors of all queues in random order (``+source=random``). On
the RTL of release 1.0's successor the stream idled on 49 of the 128 draws.
Three causes were found in traces of the ports and of the scheduler, the
arbiter and the descriptor checks, and all three were mended in the top and
in the request partition (d27145a). The slice's RTL did not change.

Causes
------

- An incomplete start committed the stream. The top's start flag was read
  when a slice chose a packet, and once the arbiter had granted the packet
  the stream waited for its last line, however late, while complete packets
  of other queues waited behind it.
- The flag added gaps between packets. A slice with an incomplete packet
  did not start it while another slice sent, so its first beat reached the
  port up to 12 cycles after its last line, and a short packet of another
  slice could end first.
- One full FIFO stopped the port. At Q = 10 a queue's FIFO held six words,
  and a descriptor for a queue whose ring still held a packet on turn waited
  at the head of the input stage for hundreds of cycles. The port took
  nothing for any queue meanwhile, the other queues ran out of descriptors,
  and the read requests fell behind about one round trip before the stream
  idled.

Beyond these, the stock of lines that the engine holds grows only through
idle cycles, since a line comes in and a beat goes out per cycle. With early
starts at the enable the engine kept about one round trip of slots in use
(210 on Q = 4, random source, seed 8, in a trace of the counts), and a draw
whose response order piled up late lines could still run dry once.

Mend
----

- ``txg_top_stock`` counts the slots in use (allocated and not yet read by a
  framer) and the lines held, from the allocation, H2D, stray and free
  events that the top already routes. More than R slots in use is load.
  Under load the arbiter grants only complete packets and no slice starts an
  incomplete one. When the load begins, and whenever the stream runs dry,
  the arbiter waits until 352 slots are in use (or every read has arrived,
  no line has come for 15 cycles, or 511 cycles have passed), which builds
  the reserve once in the warm-up. Without load the early start is as
  before, so the latency is unchanged (11, 11, 12 and 11 cycles).
- The descriptor store keeps each queue as a list through the 256 shared
  words, each tail a free word taken ahead, so a descriptor and its link
  still go in with one write. The port waits only while the store has no
  free word or the queue holds 32 descriptors. A dropped packet's words are
  rewritten as skip words and freed when the head passes them.

Reserves tried on copies of the RTL with the shared store, 16 draws of each
link with the random source at each size (8 at Q = 10 in the first row). The
least-loaded source was drawn with the first reserve only (8 draws of each
link at each size) and had no idle cycle:

==========================================  ===========  ===========
reserve                                     Q = 4        Q = 10
==========================================  ===========  ===========
128 lines held, on running dry only         1 draw, 59   none
192 lines held                              1 draw, 123  1 draw, 290
256 lines held                              1 draw, 187  1 draw, 161
288 slots in use                            2 draws      1 draw, 128
352 slots in use                            1 draw, 156  none
352 slots in use, also when load begins     none         none
==========================================  ===========  ===========

The held lines are spread over packets whose reads are spread over the
queues, so the slots in use (lines on the link and held) are the measure
that says the packet on turn is complete. The last row is the RTL of
d27145a.

Throughput draws
----------------

``make throughput`` (scripts/throughput.py of a3509ab), in clones, 6 jobs
each. Idle cycles in the window of 20,000 cycles, 16 draws of each kind:

==========  ======  ======  ===================  ===================
source      link    Q       before (a3509ab)     after (d27145a)
==========  ======  ======  ===================  ===================
least       random  4       0 draws              0 draws
least       fixed   4       11 draws, 45 cycles  0 draws
random      random  4       3 draws, 123         0 draws
random      fixed   4       7 draws, 36          0 draws
least       random  10      1 draw, 14           0 draws
least       fixed   10      12 draws, 345        0 draws
random      random  10      3 draws, 179         0 draws
random      fixed   10      12 draws, 779        0 draws
==========  ======  ======  ===================  ===================

Before: 79 of 128 draws without an idle cycle, the worst 168 idle cycles
(60.92 GB/s at 960 MHz, 63.46 GB/s at 1.0 GHz). After: 128 of 128, 61.44
GB/s at 960 MHz and 64.00 GB/s at 1.0 GHz. The tables of both runs were
kept outside the tree; the counts above are summed from them.

Layouts
-------

The request partition grew by 199 um2 of synthesized cells (6,757.1 um2 with
its SRAMs against 6,558.2), most of it the 256-bit free-word map. Its
outline is the one frozen at RTL freeze, now given to the floorplan as
2,617 sites by 352 rows, since the flow's sizing from the netlist would have
grown the die past its limit.

=========  ============================  ========  ========  =====  ===========
level      state                         SS setup  FF hold   SLVT   utilization
=========  ============================  ========  ========  =====  ===========
txg_req    routed, d27145a               +76.9 ps  +9.7 ps   4.1%   55.9%
txg_top    routed, d27145a               -134.4    -9.0      -      -
txg_top    routed, grant masked          +14.1 ps  +7.4 ps   14.8%  -
txg_top    routed, stock in the strip    +7.4 ps   +9.3 ps   13.4%  -
=========  ============================  ========  ========  =====  ===========

The figures are at the build period of 1,000 ps after extraction and the
post-route repair (the first top row before that repair). The first top
layout missed on the path from slice 0's ``tx_tvalid`` through slice 1's
feedthrough into the arbiter's ``mux_select``: the stock flags gated the
offers ahead of the round-robin. The flags now mask its grant, which keeps
them off that path (the function is the same), and the path has +14.1 ps.
The ECO rounds of both levels change no cell and are equivalent.

With the grant masked, the flat timing of the base failed on the clock: the
top's register tree reached 591 ps in the tree builder (``trunk: ... target
590.9 ps``), and the trunks of the partitions were padded to it, so the flat
insertion at SS read 621.4 ps against 595 and each partition's trunk was
over its share (the request partition 398.9 of 380 ps, the slices 331.1 to
367.0 of 320). The stock's flops had been placed at the mouth of the middle
channel (x 150, y 165 um) and the refill state at x 430 to 480 um. With both
in the east strip's output region beside the arbiter (d0d5e96) the target is
557.0 ps, and the routed top has SS setup +7.4 ps and FF hold +9.3 ps at
1,000 ps. Its ECO round changes 5 cells (SLVT 13.4%) and is equivalent.

The slice's layout is that of 18acccd, since its sources did not change.

Sign-off
--------

The slice and the request partition were signed off on the sources of
a5bfcd1 (d6a060a changes only pictures and run records), four runs
side by side (the slice's at 6 cores each, the request partition's at 4),
started by hand with ``--record``; the most memory in use was 36.6 GB. The
slice's layout and views are those of runs/053, so only its bench, power
and mutants can have changed.

===================  ==============  ========  =======  =========  ============  =======
configuration        verdict         setup SS  hold FF  power TT   IR VDD, VSS   mutants
===================  ==============  ========  =======  =========  ============  =======
``txg_slice``        OPEN (mutants)  +20.6 ps  +6.8 ps  72.95 mW   1.25%, 0.56%  25/30
``txg_req``          PASS            +111.1    +7.1     36.20 mW   0.64%, 0.67%  27/30
``txg_slice_eco``    OPEN (mutants)  +10.2     +6.8     74.60 mW   1.30%, 0.58%  25/30
``txg_req_eco``      PASS            +85.9     +7.1     36.97 mW   0.67%, 0.70%  27/30
===================  ==============  ========  =======  =========  ============  =======

The slice's mutant draw is the one of runs/052 and runs/053 (the draw is
fixed by the configuration). Its workload run still uses the fixed in-order
link of seed 6, on which no seed of the link now idles. Before the two new
latency trials and the light-load phase, a function run of the slice on a
clone caught 23 of 30; the light-load phase added the valid bit that is
never cleared, and the trials on the framed queue's next packet added
``past_complete`` stuck at 1. The parked lines of local queues 0 and 1 in
the banks run did not reach the surviving write-buffer mutant. The row
``txg_slice*:mutants:all`` in ``signoff/pending`` lists the item as open.

The request partition's survivors are the generator's issue start
(``txg_req_gen.sv:180``), the retry queue's gather start
(``txg_req_retry.sv:133``) and bit 4 of a constant address into the retry
queue's start memory; none lies in the descriptor store or its checks.

Own checks on d0d5e96 (``make signoff-own``) all pass: SLVT 9.3%, 4.1% and
13.4%, utilization 52.5% and 55.9%, channels 11.964 to 11.994 um, flat
timing of the base at SS +52.6 ps setup and +24.6 ps hold and at FF +9.3 ps
hold, insertion 570.5 ps and register skew 72.8 ps at SS, and of the
revision +11.0 ps setup at SS. The SRAM clock pins are at 424.3 to 464.6 ps
and the registers at 460.2 to 533.0 ps at SS. ``make measure-holds`` counts
2,220, 375 and 7,671 hold cells; the top's rose from 5,579, most of it the
post-route repair's 1,008 buffers on the extracted routes.

The top's base run (started at 01:51, 14 cores, alone) ended SIGNOFF OPEN
on ``ir`` and ``levels``, with 27 checks passing: setup +52.5 ps at SS and
hold +6.3 ps at FF through the partitions' views, 350.3 mW, coverage with 2
of 847 points left out, 26 of 30 and 17 of 20 mutants, DRC on 570 of 2,850
windows. The ``ir`` item is the tool row of ``signoff/pending`` (2.851% and
3.168% at slice 1's node); ``make measure-ir`` reads 0.230% under the
partitions and 0.733% at the top's cells. ``levels`` reads the slice's run
as OPEN, its mutant row. The run took about 87 minutes, against about two
hours in runs/053.

Test command
------------

On a clean clone of 8e399f3 with an empty HOME, ``make test`` (69 unit
tests), ``make synth`` of the three levels, ``make place``,
``check-floorplan``, ``equiv-placed`` and ``early`` of the slice passed. An
earlier clone failed ``make test`` on the unit tests of the list of misses,
which 8e399f3 rewrote. ``make throughput`` passed on a clean clone of
c2fee2e (the same script logic) in 15 minutes at 4 jobs beside the top's
run. ``make bench-check`` was not run as such; its three function groups
ran inside the sign-off runs above on the same bench.

The top's 1.0 GHz run (started at 03:19, alone) ended SIGNOFF OPEN on the
same two items, with 28 checks passing: setup +11.0 ps at SS and hold
+6.4 ps at FF at 1,000 ps, 358.7 mW, the same mutant counts, ``ir`` 2.916%
and 3.240% at slice 1's node, and ``make measure-ir-eco`` 0.235% under the
partitions and 0.765% at the top's cells. It took about 80 minutes.

``.ci/run`` then ran whole on a clean clone of 953460d with an empty HOME
and nothing else on the machine, and passed in 1,433 s: the slice's function
run PARTIAL with ``mutants`` open (its pending row), the request
partition's and the top's PARTIAL with every group that ran passing, and
the 128 throughput draws without an idle cycle.
