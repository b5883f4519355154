Queue count from the first synthesis
====================================

Each level was synthesized at the SS corner against 1,000 ps with the RTL of
commit 33165d3, once for each of four values of ``QUEUES_PER_SLICE``, and the
cells were counted with ``scripts/count_cells.py`` (standard cells, macros and
physical cells excluded). The top was synthesized once with the partitions as
black boxes; its only dependence on Q is the ``ID`` register.

===  =====  =========  ==========  =======  ==========
Q    R      slice      request     top      engine
===  =====  =========  ==========  =======  ==========
4    64     42,678     15,459      18,445   204,616
6    42     42,663     19,068      18,445   208,165
8    32     42,096     23,303      18,445   210,132
10   25     41,894     26,645      18,445   212,666
===  =====  =========  ==========  =======  ==========

The slice barely moves with Q, because its 256 slots, their metadata and the
framer's line registers do not depend on the queue count. The request
partition grows with the per-queue head descriptors and counters. No value
comes near the planned 110,000 cells: the slice holds 12,900 flip-flops where
the plan counted 9,100, and the top's stream buffers add 4,700 flip-flops that
the plan did not count. The sizes are corrected, not cut or padded.

Q = 4 comes nearest the plan and is the build value from commit that follows
this record. It gives each queue a ring of 64 lines and a FIFO of 16
descriptors, so one queue reaches twice the line rate per round trip that it
did at Q = 8, and packets up to 4,096 bytes fit a ring.

The Q = 8 figure for the request partition comes from its first synthesis
(commit 907f656); the other rows were run from a scratch copy of the RTL with
only the package value changed.
