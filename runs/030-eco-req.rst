Request partition: first timing ECO round at 1.0 GHz
====================================================

The ECO round (``make eco LEVEL=txg_req``) reads the routed request
partition, its extracted SS and FF parasitics and the functional constraints
at 1,000 ps. It repairs slew and load, then setup by sizing and Vt swap, then
by buffering, checks hold at FF, and places the new and resized cells while
every other cell is locked. Only the nets of changed cells are routed again.
The round fails if it changes more than 3% of the cells, moves one by 5 um or
more, adds or removes a register, or adds or removes a clock tree cell.

The base was rebuilt by make during this work, from the floorplan scripts as
they stood in the working tree. It meets 1.0 GHz as routed, so the round found
nothing to repair and wrote a database equal to the base, byte for byte in the
DEF and the netlist:

::

  eco: start setup_slack_ps 40.4, hold_slack_ps 11.1, tns_ps 0.0, hold_tns_ps 0.0
  eco: cells 17988, budget 539, sized 0, vt_swapped 0, buffered 0, moved 0, removed 0, changed 0, ...
  EQUIVALENT (mode strict)

Sign-off at the ECO design's period of 1.0 ns (``--only
frozen,slack,electrical``) passes slack and electrical, with +68.4 ps of setup
slack at SS and +10.6 ps of hold slack at FF. The 18 pins over the slew limit
that the previous layout had are gone in the rebuilt one. The frozen check
refuses a round that changed nothing:

::

  ERROR frozen       0 of 1 items passed, 5 s
          error run: frozen.start is the final layout itself
  PASS  electrical   13 of 13 items passed, 73 s
  PASS  slack        36 of 36 items passed, 73 s
  figures: period_ns=1 setup_slack_ns=0.068404 hold_slack_ns=0.010593

The repair and routing steps were therefore tried on two scratch rounds on
the same database at shorter periods, 850 and 780 ps, run with the same script
outside make. Both netlists were proved equal to the frozen one. Sign-off's
frozen check passed the 850 ps round, with the five start cells that
legalization moved (1.55 um at most) taken from the round's own list.

=========================  ==========  ==========  ==========  ==========
figure                     pilot,      pilot,      850 ps,     780 ps,
                           start       final       final       final
=========================  ==========  ==========  ==========  ==========
setup slack, SS (ps)       +40.4       +40.4       +8.6        -18.5
setup TNS (ps)             0           0           0           -1,000.3
hold slack, FF (ps)        +11.1       +11.1       +11.0       +10.8
cells sized                            0           30          83
cells Vt-swapped                       0           133         438
buffers added                          0           0           1
cells moved, not resized               0           0           1
changes of 539 (3%)                    0           163         523
farthest move (um)                     0           1.55        2.02
nets routed again                      0           510         1,470
router violations                      0           0           0
SLVT share                 2.05%       2.05%       2.17%       2.81%
equivalence                            strict      strict      strict
=========================  ==========  ==========  ==========  ==========

The scratch rounds started at -75.6 ps (TNS -10,068.5 ps) and -145.6 ps (TNS
-96,309.7 ps). Sizing and Vt swap did all of the work. The buffering step
gained 0.5 ps at 780 ps and added nothing, and the one added cell is a hold
buffer that setup repair inserted. At 780 ps the round used 523 of its 539
changes and still missed, so a level that misses by more than about 10% of
the period will exceed the budget and stop the round.

The same script was then run on a copy of the slice's routed database, as
make had just built it, outside make, since the slice was being rebuilt. The
slice met 1.0 GHz by +9.2 ps in the flow, but sign-off failed electrical on
29 pins of the scan enable's tree:

::

  fail slew/func/SS: 29 pins over; worst rebuffer355/A 0.3241 ns (at most 0.32), ...

Case analysis holds ``scan_en`` in both modes, so the flow's timer gives its
nets no slew and the repair never saw them (17 ps at ``rebuffer355/A``). The
round now lifts the case analysis of the level's held inputs for the slew and
load repair. It then swapped the Vt of the tree's driver ``rebuffer325`` and
sized two cells for setup, three changes of 1,573, proved equal to the frozen
netlist, and sign-off passed frozen, slack and electrical at 1.0 ns:

::

  PASS  frozen       4 of 4 items passed, 199 s
  PASS  electrical   13 of 13 items passed, 279 s
  PASS  slack        36 of 36 items passed, 280 s
  figures: period_ns=1 setup_slack_ns=0.009511 hold_slack_ns=0.005995

Not checked: sign-off's frozen check on the pilot, which cannot pass until a
round changes something, and the full sign-off of the ECO configurations. Hold
repair was never triggered, and setup repair never buffered. The slice round
ran on a copy, not through make, and the top was not run, because its routed
database was being rebuilt. At the top, the round would read the partitions'
base timing views (the top's layout settings name them), not those of their
ECO rounds, and the equivalence check of a netlist with two clocks and
hardened blocks has not been tried. The flow's setup slack on the pilot was
28 ps below sign-off's, at the output port ``alloc_valid[2]``.
