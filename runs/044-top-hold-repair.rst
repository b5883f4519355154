Hold repair of the top
======================

The routed top of c4b7407 held 11,235 hold cells in 35,927 cells. These
runs rebuilt every level from an empty build folder with the flow of
5049732 (the same layouts as runs/042 and runs/043, bit for bit) and then
tried the top with its hold repair moved. Figures are at the build period of
1,000 ps.

Cause
-----

The hold cells were traced back through their chains to the first cell that
is not a hold cell. 6,549 of them hang on outputs of the east slices
(``u_slice1`` and ``u_slice3``), and 21 and 37 on the west slices:

=================================  ============
source pin to load                 hold chains
=================================  ============
u_slice1 tx_tdata to arbiter       512
u_slice3 tx_tdata to arbiter       511
u_slice3 thru_out_fwd to arbiter   102
u_slice1 tx_tkeep to arbiter       64
u_slice3 tx_tkeep to arbiter       64
u_slice1 thru_out_fwd to arbiter   52
=================================  ============

These outputs come from registers in the slice's framer, and flat timing of
the finished layout puts the east slices' registers about 8 ps after the
arbiter's at FF (mean arrivals of 349.7 and 349.5 ps against 341.4 ps), so
the paths need no added delay. The hold repair on the global routes did. There the estimate put the
top's register tree about 45 ps late against the partitions' pins, and the
FF hold on the global routes read -45.9 ps with -64,407 ps in total over
2,530 endpoints, which took 8,087 hold cells. After detailed routing and
extraction the same layout without that repair showed one endpoint below
zero, at -10.7 ps.

Fix
---

A level may leave hold to the repair on the extracted routes, with a margin
of its own (``global_route_hold`` and ``post_route_hold_margin_ps`` in
``flow/route.tcl``). The top does so at 5 ps. The repair after the clock
tree, which times the scan paths at placement, stays.

A second trial also left out that repair after the clock tree. The
shift-mode hold session then found 1,546 endpoints, mostly scan paths, and
added 2,763 cells, so the total came out about the same (4,692 against
4,930), and the change was not kept.

========================================  ==========  ===========  ==========
figure, top of c4b7407                    runs/042    extracted    also none
                                                      hold only    after tree
========================================  ==========  ===========  ==========
hold cells after the tree and shift mode  2,895       2,895        2,893
hold cells on the global routes           8,087       0            0
hold cells on the extracted routes        78          1,860        1,755
cells in the top                          35,927      29,622       not counted
SS setup, routed                          +8.0 ps     +9.7 ps      +11.2 ps
FF hold, routed                           +5.8 ps     +8.9 ps      +8.6 ps
nets routed again after the repair        415         3,583        3,275
router violations                         0           0            0
========================================  ==========  ===========  ==========

Flat timing of the kept layout (``make measure-flat``, every level's final
netlist and extracted parasitics):

::

  flat timing: func/SS setup_wns_ps 15.2 against 0: PASS
  flat timing: func/SS hold_wns_ps 23.2 against 0: PASS
  flat timing: func/SS insertion_ps 571.9 against 595: PASS
  flat timing: func/SS skew_ps 57.3 against 100: PASS
  flat timing: func/FF hold_wns_ps 8.9 against 0: PASS
  flat timing: func/FF skew_ps 30.8 against 100: PASS
  flat timing: shift/SS hold_wns_ps 23.2 against 0: PASS
  flat timing: shift/FF hold_wns_ps 8.9 against 0: PASS

On the layout of runs/042 the same runs read setup +17.3 ps, hold +17.0 ps,
insertion 572.1 ps and skew 57.2 ps at SS, and hold +5.8 ps at FF. The SLVT
share of the top rose from 10.7% to 13.0% because fewer hold cells count in
the total; the SLVT cells are nearly the same (3,848 against 3,851).

The 1.0 GHz ECO round on the new top reached +22.3 ps at SS and +8.9 ps at
FF with 42 changes of 888 allowed (0.14%), netlist equivalent.

Other fixes in these runs
-------------------------

The top's ECO GDS merge had stopped with no layout for the slices'
fakeram7_64x256 cells, because it listed only the partitions' own
abstracts. It now lists the SRAM abstracts as the base merge does, and the
top's ECO GDS merges (273 cells). The ECO's netlist equivalence check at
the top could not find the partitions' views, which were named relative to
the checkout while the check runs in its own folder. It gets real paths now
and proves the top's ECO netlist equivalent.

What was not checked
--------------------

The per-group clock arrivals and the trace of the hold chains were read with
scratch scripts, which are not part of the flow.
