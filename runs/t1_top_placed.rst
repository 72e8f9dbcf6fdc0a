T1: ec_cluster placed
=====================

``make place-ec_cluster`` (8 threads, about 2 minutes, 0.82 GB), timed
against the partition's timing views from its placed database. From
``build/ec_cluster/reports/placed_summary.rpt``::

    worst slack        88.3 ps
    total neg. slack   0.0 ps
    cells (no taps)    8066
    cell area          1250.3 um2
    core               1.08 1.08 263.196 245.16

The die is 264.276 x 246.24 um. The partitions stand MY on the west and R0
on the east, 4.32 um apart north to south, and the PLL sits 0.066 um off
the spine axis, 9.99 um above the south edge. The target check found no
cell, row or core supply shape in the keep-out and all 14 chains whole.

The flow's own check after global placement reports 22 endpoints without
a constraint (the forwarded clock outputs, and each partition's ``rst_n``,
``ring_rst_n`` and ``scan_in`` pins as its timing view shows them) and 8
slew violations, worst 392 ps against 320 ps, on channel 1's output
station and selector nets before the clock tree. ``signoff --early`` on
the same database passes constrained, exceptions and sdc. Both flow
findings stay open for the clock tree stage.

The PLL output's transition at the bypass mux was estimated at 11.5 ps at
SS from an 18 um wire lumped at 3.1 fF. That is an estimate without
extraction, since placement gives clock nets no wire model.
