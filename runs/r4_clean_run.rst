R4: clean build in one pass, with the top's tree stage in a fixed order
=======================================================================

R4 is ``make -j2 signoff THREADS=12 SIGNOFF_THREADS=3`` in a fresh clone
with an empty ``build/`` at ``d9028d3``. It ran from synthesis to the last
of our own checks without a stop: both levels' sign-off passed, and every
own check and every bad input behaved as it should. Nothing was taken up
again by hand, so every database, verdict and figure below is that one
run's. No RTL or constraint changed after R3.

Why the run
-----------

R3's top had to be taken up again from its fix stage after a hold miss,
and its tree stage had not come out equal to R2's from the same inputs at
the same thread count. The logs of the two (``12_cts.log``) differ first in
the names of the delay nets that the tree stage puts ahead of the register
trees: the stage took the roots of those chains in the order of their odb
handles, whose text is a memory address, so the chain of ``core_clk`` was
numbered before that of ``ring_clk`` in one run and after it in the other.
The later placement and repair steps then took the nets in a different
order, and the top's databases differed from ``12_cts`` on.

``d9028d3`` takes the roots in the order of their names. The stage was run
twice on R3's ``11_detail.odb`` (same inputs, 12 threads): the two logs
were equal line for line (the time lines aside) and the two databases
differed in 6 bytes, the orientation (N or FN) of two delay buffers that
the tree builder puts on ``pll_ref_clk`` (``delaybuf_4_pll_ref_clk`` and
``delaybuf_5_pll_ref_clk``, found by writing both databases as DEF and
comparing). R4's tree stage came out byte for byte equal to the first of
those two; see "Repeat of the top" below for where the last difference
arises.

Partition
---------

The partition's databases came out byte for byte equal to R3's (and so to
R1's and R2's) up to ``16_final.odb``, and so were its Liberty views,
LEF and netlist, compared with ``cmp``. Its sign-off passed::

    SIGNOFF PASS ec_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures are R1's and R3's: setup +16.9 ps (func, SS), hold +6.4 ps
(FF), 24,634 cells at synthesis, 25,448 placed, cell area 3,469.3 um2,
26.6 mW at TT, IR drop 0.28% (worst rail), port skew 26.8 ps, clock-pin
slew 33.7 ps at TT, 0 DRC markers.

Top fix stage
-------------

From ``build/ec_cluster/reports/fix.rpt`` (cell names shortened)::

    port registers of core_clk at SS: 426, mean 418.8 ps, 386.2 to 433.0 ps, tolerance 15.0 ps
    47 port registers more than 15.0 ps before the mean, moved
    partition pins core_clk at SS: 204.6 to 217.6 ps, tolerance 2.0 ps
    u_part1/core_clk   211.1 ps, sink buffer BUFx12f -> BUFx8, 220.0 ps predicted (goal 217.6 ps)
    u_part2/core_clk   204.6 ps, sink buffer BUFx8 -> BUFx6f, then BUFx4f, 218.2 ps predicted (goal 217.6 ps)
    1 tree buffers left without a load, removed: clkbuf_branch_leaf_1 (clknet_branch_leaf_1)
    after: mean 420.7 ps, 403.2 to 432.3 ps, worst 17.5 ps off the mean
    u_part0/core_clk   217.6 ->   217.7 ps
    u_part1/core_clk   211.1 ->   219.3 ps
    u_part2/core_clk   204.6 ->   219.1 ps
    u_part3/core_clk   216.3 ->   216.4 ps
    34 endpoints within 5.0 ps of a hold miss at FF in func, shift, capture, extracted
    u_core_reset.second_stage/D    hold 2.6 ps FF, a synchronizer stage, left as it is
    33 delay cells added; router markers after routing again with seed 1: 0
    5 endpoints within 5.0 ps of a hold miss at FF after the delay cells

The five left within 5 ps after the delay cells are positive in the
stage's own extraction (0.57 to 4.80 ps; ``fix_hold_ff_after_*.txt``). R3's
stage had found 4 endpoints and added 3 cells: R4's top, a database of its
own from the tree stage on, came out of its ECO with more station inputs
near a hold miss at FF.

Top sign-off
------------

``signoff run signoff/ec_cluster.toml -j 3``, as the Makefile runs it::

    SIGNOFF PASS ec_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Worst slack by mode from the two ``report.json`` files, in ps:

=================  ==========  ==========  ==========  ==========
mode               setup SS    setup FF    hold SS     hold FF
=================  ==========  ==========  ==========  ==========
partition, func    +16.9       +274.0      +28.1       +6.4
partition, shift   +441.1      +669.6      +28.1       +6.4
partition, capt.   +441.1      +669.6      +28.1       +6.4
top, func          +90.0       +297.1      +25.6       +2.6
top, shift         +75.1       +302.3      +25.6       +2.6
top, capture       +75.1       +302.3      +25.6       +2.6
=================  ==========  ==========  ==========  ==========

The top's worst hold at FF in every mode is again the core reset
synchronizer's first stage into its second (``hold.rpt`` of func at FF),
which the fix stage leaves without a delay cell. Other figures of the top:
7,818 cells at synthesis, 9,155 placed, cell area 1,311.8 um2, 112.2 mW at
TT, IR drop 0.78% VDD, 0.62% VSS, 0.35% VDD_PLL and 0.45% VSS_PLL, 0 DRC
markers, LVS clean, clock-pin slew 31.9 ps at TT, port skew 22.2 ps at SS,
worst signal slew 247.9 ps at SS, gate-level simulation 24 of 24. The
``record`` check passed at both levels against ``runs/signoff.csv``.

Own checks and flat timing
--------------------------

``make signoff`` ran ``own-checks`` on R4's final databases: the target
checks of both levels and their bad inputs, the scan shift and capture
simulations of both levels and their bad inputs, the four-state simulations
and their bad inputs, and flat timing with its bad inputs. Every one
passed, and each bad input failed as it should (the flat ones: u_part3's
SPEF left out fails on annotation; the clock-gate section left out leaves
7,344 registers without a clock arrival in shift). From the target checks:
partition utilisation 56.07%, SLVT share 10.0% in the partition and 0.0%
at the top (2 of 9,155 cells), channels 4.32 um, keep-out with 0 cells,
0 rows, 0 core supply shapes and 0 shapes of other nets, PLL supply on 0
other pins.

Flat timing, all six sessions passed (``runs/r4_worst_paths.rst``, whose
summary the flat run wrote; the excerpt's run name was set to R4 by running
its generator again on the same reports)::

    func     SS, setup 17.5 ps, hold 25.3 ps, untimed registers 0, port skew 29.3 ps on core_clk PASS, PLL 13.9 ps, PASS
    func     FF, setup 297.1 ps, hold 2.6 ps, untimed registers 0, port skew 26.0 ps on core_clk PASS, PLL 9.2 ps, PASS
    shift    SS, setup 22.8 ps, hold 25.3 ps, untimed registers 0, port skew 29.4 ps on test_clk PASS, PLL 13.9 ps, PASS
    shift    FF, setup 302.3 ps, hold 2.6 ps, untimed registers 0, port skew 26.0 ps on test_clk PASS, PLL 9.2 ps, PASS
    capture  SS, setup 22.8 ps, hold 25.3 ps, untimed registers 0, port skew 29.4 ps on test_clk PASS, PLL 13.9 ps, PASS
    capture  FF, setup 302.3 ps, hold 2.6 ps, untimed registers 0, port skew 26.0 ps on test_clk PASS, PLL 9.2 ps, PASS

(TNS, recovery and removal left out; every TNS is 0.) By group at func SS,
the port registers' mean arrivals were 422.4 ps (top) and 429.4, 430.7,
431.6 and 426.7 ps (``u_part0`` to ``u_part3``); the worst register,
29.3 ps after the mean of all core_clk registers, is in ``u_part2``. At FF
the partitions' means were 261.8, 254.9, 254.6 and 263.5 ps, 8.9 ps apart,
since the fix stage balances at SS only. R4's skew is 0.9 ps worse than
R3's at SS (28.5 ps) and 1.5 ps worse at FF (24.5 ps); its flat hold at FF
is 0.6 ps better (+2.6 against +2.0 ps).

The mean that the skew counts from is over every register of the clock,
most of them inside the partitions, and each partition's port registers
sit up to 26.8 ps after the partition's own mean (its sign-off's port
skew). Moving a partition's clock pin moves its port registers and its
inner registers together, so the top's balance cannot take that share
out; only the partition's own tree can.

Repeat of the top
-----------------

To see what is left of the run-to-run difference, the top was built a
second time from R4's ``11_detail.odb`` and partition views, in a copy of
R4's build folder at the same commit and thread count (run R4b of the runs
table, ``make -f flow/level.mk LEVEL=ec_cluster THREADS=12 views``, at a
lower priority beside R4's release runs). Its tree stage differed from
R4's in 3 bytes of the database: ``delaybuf_5_pll_ref_clk`` stood FN
where R4 has it N, with ``delaybuf_4_pll_ref_clk`` FN in both, a third
outcome beside the two seen before. Its log differs from R4's in one line
before the stage's end, the count of the stage's ``optimize_mirroring``
(``DPL-0020 Mirrored 3986 instances`` against 3,985 in R4), so the choice
is made there: the two buffers sit one above the other at the same x,
and whether the first, the second or both are flipped changes as the
mirroring visits them. Why OpenROAD's mirroring picks differently on
equal inputs was not found. From there R4b's global route differed
(54,184 via nodes at pins against 54,198), and so did every later stage.
R4b was not signed off and is not released. Flat timing on its views
(``make flat`` in R4b's clone, 2 sessions at a time at 4 threads) met
setup (+17.5 ps at SS) and hold (+3.5 ps at FF) in every mode, with every
register timed, but missed the port-register skew at SS::

    func     SS, setup 17.5 ps, hold 25.2 ps, untimed registers 0, port skew 33.6 ps on core_clk FAIL, PLL 14.0 ps
    func     FF, setup 297.9 ps, hold 3.5 ps, untimed registers 0, port skew 29.7 ps on core_clk PASS, PLL 9.2 ps
    shift    SS, setup 23.5 ps, hold 25.2 ps, untimed registers 0, port skew 33.6 ps on test_clk FAIL, PLL 14.0 ps

(shift and capture alike.) The cause is in its fix stage. Its partition
pins came out of the ECO 204.0 to 214.0 ps apart at SS; the stage resized
the sink buffers of ``u_part1``, ``u_part2`` and ``u_part3`` toward
214.0 ps, and after routing they read::

    u_part0/core_clk   214.0 ->   217.4 ps
    u_part1/core_clk   210.5 ->   214.3 ps
    u_part2/core_clk   204.0 ->   215.1 ps
    u_part3/core_clk   211.5 ->   223.2 ps   (214.9 ps predicted)

``u_part3``'s resized buffer came out 8.3 ps later than the stage had
predicted, and the stage measures the pins once after routing but does not
balance them again, so ``u_part3``'s port registers ended 33.6 ps after
the flat mean. In R4 the same measurement read 216.4 to 219.3 ps.

So the tree stage still leaves one choice to chance, a rebuild of the top
from the committed files gives a database of its own, and the fix stage's
single balance does not always hold the flat skew within its limit. The
partition repeats byte for byte.

Second balance round, tried on R4b (R4c)
----------------------------------------

A second round of the partition-pin balance was tried in the fix stage,
in a copy of R4b's build folder from its ``15_eco.odb`` (run R4c of the
runs table; ``make -f flow/level.mk LEVEL=ec_cluster THREADS=12 views``,
then ``make flat``). After the first round's routing and extraction it
read the pins again, and where one stood more than 2 ps before the
latest, it balanced the early ones once more toward the latest (their
sink buffers, the first round's added buffer among them, resized or
followed by a buffer, as in the first round), then routed and extracted
the level again before the hold step. The first round came out as in
R4b, and the second round's predictions held within 0.3 ps for all three
of its pins (``fix.rpt``)::

    3 partition pins more than 2.0 ps before the latest after the first round
    u_part0/core_clk   217.4 ps, clkbuf_block_0 BUFx6f -> BUFx4f, 223.5 ps predicted (goal 223.2 ps)
    u_part1/core_clk   214.3 ps, clkbuf_block_2 BUFx6f -> BUFx3, 225.5 ps predicted (goal 223.2 ps)
    u_part2/core_clk   215.1 ps, fix_blockbuf_0 BUFx6f -> BUFx4f, 221.1 ps predicted (goal 223.2 ps)
    u_part0/core_clk   217.4 ->   223.7 ps, second round
    u_part1/core_clk   214.3 ->   225.5 ps, second round
    u_part2/core_clk   215.1 ->   221.3 ps, second round
    u_part3/core_clk   223.2 ->   223.2 ps, second round

The pins came within 4.2 ps (221.3 to 225.5 ps) where R4b's were 8.9 ps
apart, but flat timing still missed the skew at SS, 31.6 ps in every mode
(27.1 ps at FF), with setup +17.5 ps at SS and hold +3.5 ps at FF met and
every register timed. The worst register is now in ``u_part1``, whose
port registers' mean came to 439.0 ps against the top's 421.2 ps. Two
things put it there. The round balances toward the latest pin, so it moved
the three other partitions later by 6 to 11 ps; the flat mean, about nine
tenths of whose registers lie inside the partitions, follows such a move
by only about nine tenths, so every partition port register drifts later
against it. And ``u_part1`` came 2.3 ps past its goal, the nearest step
that the buffer sizes gave. The change was not taken in that form; the
next section aims the round at the pins' mean. A partition tree that
brings its port registers nearer its mean was not built.

Second balance round toward the pins' mean (R4c2)
--------------------------------------------------

The round was then aimed at the mean of the four pins instead of the
latest, with every pin more than 2 ps off that mean taken, so that a late
pin can be sped up by a larger sink buffer. It ran the same way on R4b's
``15_eco.odb`` (run R4c2; ``make -f flow/level.mk LEVEL=ec_cluster
THREADS=12 views``, then ``make flat``). From ``fix.rpt``::

    3 partition pins more than 2.0 ps off their mean after the first round
    u_part1/core_clk   214.3 ps, clkbuf_block_2 BUFx6f -> BUFx8, 219.7 ps predicted (goal 217.5 ps)
    u_part2/core_clk   215.1 ps, fix_blockbuf_0 BUFx6f -> BUFx8, 219.8 ps predicted (goal 217.5 ps)
    u_part3/core_clk   223.2 ps, clkbuf_block_6 BUFx6f -> BUFx12f, 219.9 ps predicted (goal 217.5 ps)
    u_part0/core_clk   217.4 ->   218.9 ps, second round
    u_part1/core_clk   214.3 ->   219.1 ps, second round
    u_part2/core_clk   215.1 ->   220.1 ps, second round
    u_part3/core_clk   223.2 ->   219.9 ps, second round

The pins came within 1.2 ps. Flat timing on R4c2's views passed every
session with every register timed; at SS the port-register skew was
27.9 ps (R4 29.4 ps, R3 28.5 ps), and the partitions' port-register means
were 429.8 to 430.7 ps at func SS against the top's 421.7 ps. The summary
lines (TNS, recovery and removal left out)::

    func     SS, setup 17.5 ps, hold 25.2 ps, untimed registers 0, port skew 27.9 ps on core_clk PASS, PLL 14.0 ps, PASS
    func     FF, setup 298.7 ps, hold 3.5 ps, untimed registers 0, port skew 27.7 ps on core_clk PASS, PLL 9.2 ps, PASS
    shift    SS, setup 20.7 ps, hold 25.2 ps, untimed registers 0, port skew 27.9 ps on test_clk PASS, PLL 14.0 ps, PASS
    shift    FF, setup 298.6 ps, hold 3.5 ps, untimed registers 0, port skew 27.8 ps on test_clk PASS, PLL 9.2 ps, PASS
    capture  SS, setup 20.7 ps, hold 25.2 ps, untimed registers 0, port skew 27.9 ps on test_clk PASS, PLL 14.0 ps, PASS
    capture  FF, setup 298.6 ps, hold 3.5 ps, untimed registers 0, port skew 27.8 ps on test_clk PASS, PLL 9.2 ps, PASS

This round is in the fix stage from the commit that adds this record on
(``FIX_BLOCK_TOLERANCE`` serves both rounds). It was tried on one database
only, R4b's, and R4c2 was not signed off; no release carries it, and
release 1.2's databases are R4's, built without it. The fix stage took
31 minutes in R4c2 against 25 in R4, since the level is routed once more.
At FF the partitions still come out apart (their port-register means
253.4 to 266.1 ps, 27.7 ps of skew against 30 ps), since both rounds
balance at SS only.

Times
-----

The partition took 32 minutes from synthesis to its views, the top about
50 (its stages 2,985 s in all, the fix stage 25 minutes of that), the
partition's sign-off 44 minutes and the top's about 68 (``-j 3`` each, by
the time lines of their logs, beside the top's build and the own checks),
and the whole run about 2 h 35 min, from 01:07 to about 03:42 UTC.
