Request partition: SRAM spacing and an outline from the netlist
================================================================

The four 256x64 SRAMs of the address table stood in one column at a 42 um
pitch. The topmost pin of each lower SRAM (``clk``, 41.664 um up its west
edge) lies 0.3 um below the VSS stripe that runs along the bottom of the SRAM
above, on the same layer (M4). The router reached those pins and touched the
stripe, which left three shorts and six spacing violations at x 54.4 um, y
103.2, 145.2 and 187.2 um:

::

  violation type: Short
    srcs: net:_06813_ net:VSS
    bbox = (54.3840, 103.2480) - (54.4090, 103.2720) on Layer M4

Stacked SRAMs now keep 2.16 um apart. That is eight rows and 45 M4 tracks,
more than the 2 um halo, so no cell row and no tap is left in the gap, and a
pin wire can leave the top of the lower SRAM on its own track.

The outline was a fixed count of sites and rows for the Q = 8 netlist
(70.0 x 228.2 um). Such a column cannot stand above the lowest 65 um of slice
0's west edge, where the slice takes its H2D bus, so the partition is now
95.04 um high and its width follows from the netlist: the floorplan sums the
synthesized cell area, grows it by 1.25 (placed against synthesized area on
the routed Q = 8 layout, 4,521 against 3,631 um2), adds the SRAMs and divides
by 54%. The address table stands in two stacks whose pin edges face a 21.6 um
channel, and the descriptor store backs onto the east stack with its pins to
the logic in the east. Every macro counts from the north-west corner of the
core, so that a different width moves nothing but the east edge.

The package changed to four queues per slice while these runs went on. The
last row below is the partition with that RTL, rebuilt by make with no edit of
the settings, as it was checked beforehand on a scratch copy of the RTL with
only the package value changed (54.1%, no violation).

::

  floorplan: netlist cells 2404 um2 grown by 1.25, macros 4213 um2, core 13368 um2 at 54%
  floorplan: die 142.830 x 97.200 um, core 140.670 x 95.040 um
  utilization: cells 2951 um2, taps 66 um2, macros 4213 um2, core 13369 um2

=====================  ================  ================  ================
figure                 column, Q = 8     from netlist, 8   from netlist, 4
=====================  ================  ================  ================
die (um)               72.1 x 230.3      172.7 x 97.2      142.8 x 97.2
core (um)              70.0 x 228.2      170.6 x 95.0      140.7 x 95.0
utilization, routed    54.7%             54.3%             54.2%
setup WNS, SS (ps)     0                 +25.8             +42.2
hold WNS, FF (ps)      0                 +10.5             +11.3
register insertion     267 (max 287)     249 (max 263)     224 (max 249)
skew (ps)              37                25                42
hold buffers           228               335               276
global-route overflow  0                 0                 0
router violations      9                 0                 0
=====================  ================  ================  ================

Timing is at 1,000 ps on the extracted routed layout. The SS hold slack of
the Q = 4 layout is +35.0 ps and the FF setup slack +121.8 ps.

The sign-off command's slack and electrical checks at 960 MHz passed on the
slack (setup +77.6 ps, hold +10.6 ps) and failed on slew: 18 pins, the worst
359 ps against 320 ps, on buffers that repair had added before the global
routes. Repair on the global routes now keeps 15% of the slew limit and 10%
of the capacitance limit in hand, and the rerun passed both checks (setup
+78.8 ps, hold +10.6 ps). The other checks of sign-off were not run.

The growth factor rests on one routed netlist; a netlist that grows more in
repair comes out above 54% and needs a new measurement.
