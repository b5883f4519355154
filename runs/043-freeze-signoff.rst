Sign-off at RTL freeze
======================

Whole runs of the sign-off command at 960 MHz, with ``--record``, on the
layouts of runs/042 (the top rebuilt for c4b7407).

Runs
----

The slice and the request partition first passed whole runs on the RTL of
a15f9b4, whose port reset registers were cleared by the synchronized resets:

================  =======  ==========  ========  =======  ========  =========
level             verdict  setup SS    hold FF   IR drop  mutants   power
================  =======  ==========  ========  =======  ========  =========
txg_slice         PASS     +10.2 ps    +9.2 ps   1.30%    87%, 95%  72.0 mW
txg_req           PASS     +77.4 ps    +9.4 ps   1.03%    90%, 100% 35.8 mW
================  =======  ==========  ========  =======  ========  =========

Both reached 100% of lines and branches, zero DRC markers beyond the stock
classes and a clean LVS. The top's run on that RTL failed crossings:

::

  FAIL  crossings    6 of 7 items passed, 948 s
        fail reset/core_rst_n: core_rst_n to u_reset.core_port_rst_n: stage 1
        of 2 (u_reset.core_port_rst_n) must feed one flip-flop of its own
        clock and nothing else, and feeds d2h_valid, desc_ready, u_desc.ready
        and 2 more

As plain registers (8491d9a) the port reset registers had passed crossings
but failed gate simulation from a random start, because the bench held the
resets low from time zero and the cell models clear a flop only on an edge
of its reset. c4b7407 returns to the plain registers and has the bench drive
the power-on resets from high to low 0.1 ns after time zero. In an RTL run
with random starts, the core_reset run failed on 2 of 3 seeds before and
passed on all 3 after.

The runs of c4b7407 were started for all three levels together with a CI
check; the machine ran out of memory and stopped both partition runs
after 15 minutes. They were started again while the top's run went on.

On the frozen RTL:

================  ===========================================================
level             result
================  ===========================================================
txg_top           lock, design, size, structure, equiv, rtl, crossings, bench,
                  coverage (2 of 746 points excluded with a reason), gatesim
                  (24 of 24) and mutants (27 of 30, 17 of 20) passed. The
                  out-of-memory stop killed the layout survey, so placement,
                  macros, grid, antenna, ir and power errored; the run was
                  stopped at 63 minutes, before its timing and deck checks
                  ended. No verdict.
txg_req           PASS: setup +77.4 ps at SS, hold
                  +9.4 ps at FF, IR drop 1.03%, mutants
                  90% and 100%, 100% of lines and
                  branches, power 35.8 mW, 0 DRC markers beyond
                  the stock classes, LVS clean.
txg_slice         PASS: setup +10.2 ps at SS, hold
                  +9.2 ps at FF, IR drop 1.30%, mutants
                  87% and 95%, 100% of lines and
                  branches, power 72.0 mW, 0 DRC markers beyond
                  the stock classes, LVS clean.
================  ===========================================================


Own scripts on the c4b7407 top: scan shift PASS (63 chains, 62,632 flops),
reset check PASS, SLVT 10.7%, 11,235 hold cells. Its ECO round reached
+9.9 ps at SS and +5.8 ps at FF with 5 changes of 1,077 allowed, and the
round's GDS merge then stopped (no layout for three fakeram7_64x256 cells).
The flat timing run on this top was stopped by the out-of-memory stop.

What was not run
----------------

The ECO sign-off runs (``signoff/*_eco.toml``) were started on the layouts of
runs/042 and stopped when the RTL changed; none finished on the final RTL.
The request partition's first ECO run failed frozen, which refuses a round
that changed nothing, and record, which had no row yet.
