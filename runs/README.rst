Runs
====

``runs.csv`` holds one row for each layout run that decided something: the
stage it reached, setup WNS and TNS and hold WNS at the SS corner against the
build period of 1,000 ps, global-route overflow, router or DRC violations,
area and utilization. Each run has a short record beside it, numbered as in
the table. ``signoff.csv`` is written by the sign-off command's ``--record``.
