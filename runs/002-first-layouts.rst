First placement and back end of the partitions
==============================================

The partitions were taken through the committed flow at the SS corner against
1,000 ps (``CORE_PERIOD_PS``), with the RTL of commit 33165d3 (Q = 8). The
request partition went on to detailed routing; the slice stopped at global
routing.

Placement
---------

The slice missed by 160.8 ps after placement with ideal clocks. The worst
paths were the feedthrough from ``thru_in_fwd`` to ``thru_out_fwd``, which
then had 30% of the period and ran over the SRAMs on the average wire model,
and the path from ``u_slots.line_slot`` through the 256-to-1 metadata mux and
an adder into ``u_framer.stream_fill``, about 24 logic levels. The first pin
arrangement, with the H2D pins and ``thru_in_fwd`` in separate bands, ran the
feedthrough diagonally across the slice and overflowed 633 tracks at a trial
global route. Interleaving the bands, so that bit k of each bus enters and
leaves at the same height, brought that to 201.

::

  slack_register_to_register_ps -52.8
  slack_input_to_register_ps -44.1
  slack_input_to_output_ps -160.8

The feedthrough budget was then raised to 45% of the period (30% to launch
at the neighbour, 25% to capture), because the capturing registers sit at the
far pins, and the slice RTL was given to a restructuring of the metadata path.

Clock tree and routing
----------------------

The request partition's tree has a mean register insertion of 267 ps (at most
287, against 310) and 37 ps of skew. Its SRAMs are clocked 41 to 50 ps ahead
of the registers that feed them. It met setup and hold after the tree, after
global routing and after detailed routing, with 658 hold buffers in the final
netlist. Detailed routing left 9 violations: the four 256x64 SRAMs were
stacked at a 42 um pitch with no gap, and the top pin of each lower SRAM
touched the supply of the one above (three shorts, which LVS also reports).

The slice's tree has a mean insertion of 276 ps and 43 ps of skew. Setup
after the tree missed by 50.5 ps on one path: ``h2d_valid`` drives clock-gate
enables directly, and those gates are clocked 134 ps ahead of the registers,
while the input budget counts from the registers' mean arrival. Global
routing overflowed one gcell at the die's south-east corner, where the read
data of banks 0 and 1 was pulled to mux gates placed in the corner under SRAMs
that sat flush with the core edge. Detailed routing was not started.

========================  ==============  ==============  =============
figure                    request, place  request, route  slice, place
========================  ==============  ==============  =============
WNS (ps)                  0 (+41)         0               -160.8
TNS (ps)                  0               0               -1,982.8
hold WNS after tree (ps)  0               0               0
global-route overflow     0               0               1 gcell
router violations         n/a             9               n/a
utilization               53.4%           54.7%           51.2%
========================  ==============  ==============  =============

A partial sign-off run of the routed request partition at 960 MHz showed setup
+105 ps and hold +10.6 ps, with placement, macros, grid, DRC, slack, clocks
and electrical passing and routing and LVS failing on the three shorts. That
run was made outside the project's build folders and is not recorded in
``runs/signoff.csv``.

Next: space the stacked SRAMs in the request partition, lift the slice's SRAMs
off the core edge and keep its read mux beside its banks, and register or
rebudget the clock-gate enables at the slice's H2D pins.
