R11: make -j2 signoff from a clean checkout
===========================================

``make -j2 signoff`` from a clean checkout exited with status 2 at
``19a5601``. Its own checks failed in ``port-slack-fault``::

    cp: cannot stat 'build/port_slack/func_FF': No such file or directory
    make[1]: *** [flow/flat.mk:174: port-slack-fault] Error 1

and the output of the full run also held the FAIL lines and fatal
messages of the bad-input runs, which must fail, among them those of the
four-state reset simulation's bad copies::

    out0..3_valid    FAIL  5655 core cycles, 2112 unknown
    ring_out         FAIL  599 ring cycles, 4 unknown
    XSIM FAIL
    FATAL: tests/reset_x/ec_reset_x_tb.sv:416: unknown control outputs after reset

The first two lines and the fatal message are those of the copy whose
framer sweep flag has no reset (``build/xsim/fault``); ``make xsim
xsim-fault`` at ``19a5601`` passed, with every run of the checked-in RTL
at ``XSIM PASS`` and every bad copy failing on its group.

The causes and the changes
--------------------------

``port-slack-fault`` copies the four sessions that ``port-slack`` writes,
but had no prerequisite on it. ``own-checks`` named both goals in one
sub-make, which under ``-j2`` shares make's job server and so ran the two
side by side: the fault run copied folders that did not exist yet. It now
depends on ``port-slack``, and each group of the own checks runs with
``-j1``, in order. Make reports that with a warning, ``-j1 forced in
submake: resetting jobserver mode``. The own checks then hold one job
slot, and the top's sign-off takes the other once the partition's is
done, where before it waited for the own checks.

Each bad input now opens with ``bad input <check>: <what>; it must fail``
(or the check's own wording of it) and closes with ``bad input <check>:
failed as it must``, and ``own-checks`` ends with ``own checks PASS``.

The level builds took ``THREADS=8`` by default, a count at which no
signed-off database had been built: R10 built the partition at 6 threads
and the top at 12. The Makefile now pins those counts per level
(``THREADS.ec_partition``, ``THREADS.ec_cluster``); ``THREADS=<n>`` on the
command line still sets both.

The run
-------

R11 is a clean clone at ``2a9aa4e``, the commit with these changes, with
``build/`` linked to an empty folder, and the command of the report::

    make -j2 signoff

It built the partition at 6 threads and the top at 12, every stage from
synthesis on, and exited with status 0 after 2 h 34 min: the partition to
its views in 45 min, its sign-off (31 min) beside the top's build (53
min), then the top's sign-off (38 min) beside the own checks (57 min)::

    SIGNOFF PASS ec_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ec_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both sign-offs passed their record check against ``runs/signoff.csv``, and
every figure that they print equals R10's row for row: partition setup
18.191 ps and hold 4.518 ps, 25,369 cells at synthesis, 26.63 mW; top
setup 64.877 ps and hold 3.312 ps, 7,818 cells at synthesis, 112.22 mW.
Flat timing gave R10's summary line for line (setup +18.5 ps at SS, hold
+7.2 ps at FF, port skew 20.7 ps at SS and 22.2 ps at FF, 0 untimed
registers, PLL 18.6 and 13.3 ps), and the target checks R10's figures
(partition utilization 56.68% of 27,418 cells, SLVT 11.5% of 25,705
cells; top SLVT 4 of 9,162 cells). R10's databases were not kept, so they
were not compared byte for byte; R11's figures are the evidence that the
pinned thread counts rebuild R10.

The own checks ended with ``own checks PASS``: the target checks, the scan
shift and capture simulations of both levels, the four-state reset
simulations, flat timing and the port-slack sessions, each bad input
between its two ``bad input`` lines. Make printed the ``-j1`` warning
once for each of the five groups. The port-slack table of this run went to ``build/``; the
committed one is still R4's.
