Top sign-off, IR share and a wide trunk
=======================================

Whole runs of the sign-off command on the top, and the slice's 1.0 GHz ECO
run, as built with the flow of
ed1dd63 (RTL of c4b7407, the same layout as runs/044 and runs/045), this
time on 12 cores, so that the DRC over 570 windows could finish. The
command is version 1.6d. The runs also tried both tool items of
``signoff/pending`` again.

The top's run
-------------

The first run (commit 9bf2e08, 2 hours 7 minutes, about 20 GB) passed
every check but ir, which is on the pending list, and record, which
stopped because ``runs/signoff.csv`` held no row for the top: the earlier
runs had been made without ``--record``. The second run, on commit b7ce29c
with the stronger bench of 52aa346 and ``--record``, took 1 hour
50 minutes and ended:

::

  PASS  lvs          7 of 7 items passed, 4024 s
  OPEN  ir           0 of 2 items passed, 4905 s
        fail drop/VDD: 2.8159 % (at most 1.5), 19.7 mV at u_slice1 (546.876, 274.593) [open: tool: ...]
        fail drop/VSS: 3.1291 % (at most 1.5), 21.9 mV at u_slice1 (546.876, 274.209) [open: tool: ...]
  PASS  slack        45 of 45 items passed, 5199 s
  PASS  routing      6 of 6 items passed, 6467 s
  PASS  drc          3 of 3 items passed, 6572 s
        note: the deck ran on 570 of the die's 2850 windows; --seed draws others
        note: 218667 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN txg_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its timing equals that of runs/045 (func SS setup +54.3 ps, FF hold
+8.5 ps), and its mutants check caught 28 of 30 and 18 of 20. The DRC, as
the command runs it, samples 570 of the top's 2,850 windows; the other
windows were not checked. Every top-level check of the base is therefore
passed or on the pending list.

Beside the first run, the slice's ECO run on 3 cores was stopped once more
by the memory watch, at 20:11 with 3.6 GB free, during the top's LVS and
IR checks.

The IR share of the top's grid
------------------------------

The ir check read 2.82% on VDD and 3.13% on VSS again, at the single M1
terminal in the middle of slice 1 where it draws the slice's whole 72.05 mW,
so the tool item stands. ``make measure-ir`` (``scripts/measure_ir_split.py``)
now stands in for the top's 1.5% share. It spreads each partition's power
from its own sign-off run evenly over its M6 supply straps, feeds each strap
through the top's 4 x 7 V6 arrays from the M7 straps, which it takes as
ideal as the sign-off check does, and solves each strap for its largest
drop with the kit's resistances (M6 0.38 ohm a square, V6 8.2 ohm a cut).
The top's own cells are read from the voltage maps of the run's ir check,
which load each partition at its centre, so their figures err high near
the partitions.

::

  pass u_req VDD: 51.1 mA over 18 straps and 234 via arrays, 1.489 mV (0.213%) on the strap at (4.344, 354.897)
  pass u_slice1 VDD: 102.9 mA over 16 straps and 368 via arrays, 1.357 mV (0.194%) on the strap at (422.568, 333.849)
  pass u_slice1 VSS: 102.9 mA over 16 straps and 368 via arrays, 1.587 mV (0.227%) on the strap at (422.568, 355.065)
  pass top cells VDD: 5.815 mV (0.831%) at trunk_u_slice2_1
  pass top cells VSS: 5.149 mV (0.736%) at rebuffer3395
  ir split: PASS against 1.5% of 0.7 V

The drop is worst at the straps' east ends, where the last via array of
slices 1 and 3 stands 9.6 um (VDD) and 10.4 um (VSS) short of the strap's
end, against 6.1 um and 6.8 um on slices 0 and 2. With the
partitions' own 1.30% (slice) and 1.03% (request), every rail stays under
3% in all. The model leaves out the partitions' M5 straps, which tie their
M6 straps together, so it errs high. It does not take the current where
the cells draw it, only evenly along the straps.

The request partition's ECO run was tried again on its frozen check alone,
with the same message (``frozen.start is the final layout itself``).

A wide rule on the trunk
------------------------

The trunk figure of 303.6 ps in runs/041 and runs/044 is the clock-tree
stage's placement estimate. On the extracted layout the trunk reaches the
partitions' clock pins at the arrivals below (SS, the SDC's derates; the
mean is what the flow's balance reads). They were read with OpenSTA from
the final netlist and SS parasitics of the top.

==============  ==============  ==========
pin             early:late      mean
==============  ==============  ==========
``u_slice0``    257.1:308.9     283.0 ps
``u_slice1``    233.3:293.1     263.2 ps
``u_slice2``    262.4:314.9     288.7 ps
``u_slice3``    233.0:292.8     262.9 ps
``u_req``       306.9:364.7     335.8 ps
==============  ==============  ==========

The unpadded path to slice 1 takes 146.2 ps in cells and 100.6 ps in wires
over its nine hops, and 16.3 ps from the port to the first cell. Each 90 um hop is routed at minimum width on M6 and M7,
about 1.25 kohm and 11 fF into 6 fF of inverter input, so the wire and the
next stage's load on it are about 40% of the trunk. The other branches are
padded later on purpose: the flow balances each partition's registers
(branch plus the 242.3 ps of the slice's own tree, 185.6 ps for the
request partition) against the top's register tree.

A fourth trunk was tried in a separate build: a non-default rule of
0.16 um on M6 and M7 and 0.12 um on M4 and M5 (the next widths above the minimum in the
LEF's width tables) with 72 nm spacing on the nine
nets between trunk cells, and the balance counted on global routes timed
with the extraction rules. The unpadded branch to slice 1 fell from 255 to
219 ps at global route. Routed and extracted:

======================================  ======================  ======================
figure, SS unless named                 trunk of ed1dd63        wide trunk
======================================  ======================  ======================
slice pins 0, 1, 2, 3 (mean)            283.0, 263.2,           242.1, 250.6,
                                        288.7, 262.9 ps         246.3, 250.7 ps
request partition pin (mean)            335.8 ps                304.0 ps
flat insertion and skew                 571.9 and 57.3 ps       531.7 and 43.0 ps
flat hold, func FF                      +8.9 ps                 -7.2 ps
flat hold, shift SS and FF              pass                    -19.6 and -24.3 ps
hold cells at the clock-tree stage      2,895                   4,139
overflow, router violations             0, 0                    0, 0
======================================  ======================  ======================

The wide trunk is nearly all cells, like the partitions' trees, while the
top's register tree is long wire at minimum width, so from SS to FF the
partitions moved 25 to 30 ps against the top's registers. The input ports
(``desc_data``, ``h2d_data``) and the removal check of ``core_rst_n``
then missed hold in the flat timing, which the top's own hold repair
cannot see, since it times the partitions through their views. Slices 1
and 3 also stayed 0.6 ps over 250 ps. The change was therefore not taken.
The same rule on the 34 register-tree nets longer than 60 um took the
top's register tree from 476 to 446 ps at global route, which would let
the slices' branches stay unpadded; that was not routed.

The slice's ECO run
-------------------

Run alone on 12 cores (the working tree of 416df3a, the bench of 52aa346, ``--record``),
the slice's 1.0 GHz ECO run passed in 31 minutes:

::

  PASS  frozen       5 of 5 items passed, 219 s
  PASS  drc          3 of 3 items passed, 1426 s
  PASS  mutants      2 of 2 items passed, 1736 s
  PASS  ir           2 of 2 items passed, 1810 s
  figures: bench_stream_gbps=64 bench_stream_idle_cycles=0 ... power_mw=73.841 period_ns=1 setup_slack_ns=0.001882 hold_slack_ns=0.008759
  SIGNOFF PASS txg_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +1.9 ps (the ECO round's own report gave +2.5 ps), hold at
FF +8.8 ps, IR drop 1.35% and mutants 27 of 30 and 20 of 20.

The top's ECO run in part
-------------------------

With the configuration mended and nothing beside it, a run of the top's
ECO configuration limited to frozen, structure, slack, electrical and
clocks (``--only``, so no sign-off) took 25 minutes on 12 cores:

::

  PASS  structure    7 of 7 items passed, 67 s
  PASS  frozen       5 of 5 items passed, 245 s
  PASS  electrical   13 of 13 items passed, 953 s
  PASS  slack        45 of 45 items passed, 954 s
  PASS  clocks       16 of 16 items passed, 1489 s
  figures: period_ns=1 setup_slack_ns=0.057244 hold_slack_ns=0.008542

At 1.0 GHz the top's setup slack at SS is +57.2 ps (from ``u_req``'s
``alloc_offset[2]`` to slice 3, timed through the partitions' ECO views)
and its hold at FF +8.5 ps. The ECO round's own report gave +22.3 ps at
SS; the difference between the two was not traced. The other checks of
that configuration,
DRC and IR among them, were not run.

What was not checked
--------------------

The wide trunk went through no sign-off run, DRC or equivalence check,
only the router's own DRC and the flat timing script.

The top's 1.0 GHz ECO run has no verdict. Its configuration lacked the
base's list of unread APB inputs, so its structure check failed; it was
stopped after ten minutes, when it held 24.5 GB beside the slice's ECO run
and the machine had 1 GB left, and the memory watch stopped the slice's
run too. The configuration was corrected (416df3a), and the ECO runs go one
at a time from now on. Only the part run above was made since.
