R7 and R8: partition leaf clusters of 20 um (not taken)
=======================================================

Release 1.3 (run R6) met the flat port-register skew with 0.6 ps to spare
(29.4 ps at SS against 30 ps), and most of it was the partition's own: at
sign-off its port registers reached 26.8 ps after its register mean. R7
and R8 are clean builds with a partition tree whose leaf clusters are at
most 20 um across instead of 40 um. The tree did what it was meant to do,
but the routed partition came out at 55.92% utilization, under the 56 to
57% window of our target check, so the change was reverted and release
1.3 stands. Two faults were found on the way and are fixed at the head: a
testbench fault that R7's netlist exposed, and a fault of ``make flat``.

Cause
-----

On R6's routed partition, at SS with the sign-off's SPEF, the 2,890 core
registers ranged from 226.6 to 276.8 ps, with a mean of 250.0 ps. The leaf
buffers took from 21 to 50 ps between their input and their registers,
depending on how far their 20 sinks were spread, and the tree above them
did not even that out. The latest leaf, ``clknet_leaf_33_core_clk_regs``
(a BUFx8 at 65.9, 73.2 um), drove statistics write registers and
coefficient store registers::

    u_block_stats.write_data[26]  leaf input 225.9 ps  register 276.8 ps
    u_block_stats.write_data[39]  leaf input 225.9 ps  register 276.8 ps
    u_coef_store.odd_half_p3[14]  leaf input 225.9 ps  register 276.7 ps

The sign-off counts the statistics write registers among the partition's
port registers, so that leaf set its port skew (``port_skew/func/SS/core_clk``: 0.026815 ns,
``u_block_stats.write_data[26]`` at 0.2768, mean 0.25).

Trial at the tree stage
-----------------------

The tree stage was run on R6's ``11_detail.odb`` in scratch copies at
3 threads each, and the result read on placement estimates at SS. The
estimates read the port registers' worst offset about 4 ps lower than the
sign-off did on R6's routed database (22.4 against 26.8 ps).

=========================================  ===========  ==========  ============
tree stage on R6's placement               worst port   register    hold repair
                                           offset       spread      cells added
=========================================  ===========  ==========  ============
clusters of 20 sinks, 40 um (R6)           22.4 ps      49.8 ps     1,172
20 sinks, 40 um, ``-balance_levels``       22.4 ps      49.8 ps     1,172
20 sinks, 20 um                            12.4 ps      36.5 ps     1,065
12 sinks, 20 um                            15.7 ps      36.4 ps     1,120
=========================================  ===========  ==========  ============

``-balance_levels`` gave R6's figures unchanged. Clusters of 20 um with
the stock size of 20 sinks gave the lowest offset and the fewest hold
buffers, and ``2c36579`` set ``CTS_CLUSTER_DIAMETER = 20`` in the
partition. The top kept 40 um, since its port registers were not the
limit. That hold repair needed fewer cells is what later cost the
utilization.

R7
--

R7 is ``make -j2 signoff THREADS=12 SIGNOFF_THREADS=3`` at ``2c36579`` in a
fresh clone with an empty ``build/``. The partition was built in 36 min.
Its flow figures after each late stage, against R6's:

=================  ==================  ==================
stage              R6 setup / hold     R7 setup / hold
=================  ==================  ==================
tree, placed       +7.4 / +5.8 ps      +7.5 / +8.2 ps
global route       -17.4 / +5.3 ps     -29.7 / +1.8 ps
routed             +14.2 / +3.7 ps     -18.2 / +1.8 ps
ECO, routed again  +16.9 / +6.4 ps     +17.8 / +5.4 ps
=================  ==================  ==================

The partition's sign-off then passed every check but one::

    FAIL  gatesim      13 of 24 items passed, 2233 s
    SIGNOFF FAIL ec_partition (not signed off): 27 passed; failed: gatesim; ...

    fail final/test=workload fails from seed3: BENCH FAIL (1 errors), after:
      error: 13.700 ns, core cycle 1: ring_out_valid high while the ring domain is in reset

Eleven of the twelve runs failed on the final netlist from the third
random start, all with that line; the synthesized netlist passed every run
from every start. The bench held ``rst_n`` and ``ring_rst_n`` low from time
zero, which Verilator takes as no edge, so no asynchronous clear acted at
power-up. A ring reset synchronizer that starts released is then cleared
only by its first ring edge, and on that same edge ``ring_out_valid`` takes
its random ``byte_valid``, which matches the failure; the waveform was not
traced. In silicon a reset that is low at power-up holds the synchronizer
cleared before the first edge. R6's netlist passed from the same start;
which registers a start's random values reach depends on the netlist,
which would explain that, but it was not checked. The same fault was met
before at the top, where the partition's RTL model failed
from random starts for this reason (design review, Simulation of the
partition at the top).

``271afc8`` makes both resets start high and fall 1 ps into each run, and
keeps the 30 ns power-on reset of ``reset_minimum`` at exactly 30 ns.
With the new bench built on R7's partition netlist, ``workload`` and
``resets`` passed from all four starts, ``seed3`` included, and the RTL
bench passed its twelve runs (``signoff run --only design,bench``).

R7's make stopped after the partition's sign-off; the top's views had
been written by then. ``make -f flow/flat.mk flat`` (one session at a time,
3 threads) on R7's views passed every session::

    func     SS, setup 17.8 ps ..., hold 25.5 ps ..., untimed registers 0, port skew 20.8 ps on core_clk PASS, PLL 14.1 ps, 0 misses, PASS
    func     FF, setup 306.8 ps ..., hold 5.4 ps ..., untimed registers 0, port skew 20.5 ps on core_clk PASS, PLL 9.2 ps, 0 misses, PASS
    shift    SS, setup 89.7 ps ..., hold 25.5 ps ..., untimed registers 0, port skew 20.8 ps on test_clk PASS, PLL 14.1 ps, 0 misses, PASS
    shift    FF, setup 300.4 ps ..., hold 5.4 ps ..., untimed registers 0, port skew 20.5 ps on test_clk PASS, PLL 9.2 ps, 0 misses, PASS

(capture as shift). The port registers of each partition instance lay
within 15.2 to 18.4 ps of the flat mean at SS (R6: 24.4 to 29.3 ps), and
the skew was now set by the top's own port registers (20.8 ps). The worst
flat hold at FF, +5.4 ps, lay inside a partition; the core reset
synchronizer, +2.6 ps in R6, had +11.9 ps or more, since the top's fix
stage moved its second stage onto a later leaf.

The step that writes the flat excerpt then stopped::

    flat_worst_paths.py: error: unrecognized arguments: func_SS func_FF shift_SS shift_FF capture_SS capture_FF

``dcfa8a2`` had made "this build" the default run name, and the recipe
passed it unquoted, as two words. So ``make flat``, and with it a clean
``make signoff``, failed at every commit from ``dcfa8a2`` on, after the
summary was written; R6 ran at ``6cf32ff``, before it. ``112507b`` quotes
the name. It was pulled into R8's clone before R8 reached its own checks;
it changes only ``flow/flat.mk``, which no stage or sign-off check reads.

R8
--

R8 is ``make -j2 signoff THREADS=12 SIGNOFF_THREADS=3`` at ``271afc8`` in a
fresh clone with an empty ``build/``, started at 12:59. Its partition
databases from ``1_synth.v`` to ``16_final.odb`` and its views are equal
to R7's (the GDS but for its date fields), and so are the top's databases
up to ``15_eco.odb``. The top's ``15_fix.odb`` and ``16_final.odb`` differ
from R7's in 300 bytes in one place; their DEF, netlist, LEF and Liberty
views are equal, the SPEF but for the date, and the fix stage's report is
the same line for line. The partition passed::

    SIGNOFF PASS ec_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with ``gatesim`` at 24 of 24 and ``port_skew/func/SS/core_clk`` at
0.017318 ns (``u_block_stats.write_data[26]`` at 0.2608, mean 0.2435).
The first of our own checks then failed on the partition::

    utilisation                    55.92% (27067 cells, 3509.7 of 6276.3 um2), routed window 56-57% FAIL
    slvt share                     9.9% of 25354 cells (RVT 21193, LVT 1656, SLVT 2505, other 0), limit 28% PASS
    targets failed: 1

and the make stopped the own checks there, so R8's scan simulations,
four-state simulations and flat run were not made. R8's views of both
levels are R7's (above), so R7's flat run stands for R8's. R8's sign-off
of the top, which was already running, gave::

    SIGNOFF PASS ec_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

with setup at SS of +115.1 ps in func and +113.5 ps in shift and capture
(R6: +90.0 and +75.1 ps), hold at FF of +10.2 ps (R6: +2.6 ps, at the core
reset synchronizer), IR drop of 0.78% on VDD and 0.61% on VSS, and
112.2 mW at TT.
R8's make then ended with exit status 2, for the own checks, 2 h 10 min
after its start.

Decision
--------

=====================================  ===================  ===================
figure                                 R6 (40 um clusters)  R8 (20 um clusters)
=====================================  ===================  ===================
partition port skew, SS (sign-off)     26.8 ps              17.3 ps
partition clock skew, SS (sign-off)    50.2 ps              35.0 ps
partition insertion, SS (sign-off)     250.0 ps             243.5 ps
partition setup, SS                    +16.9 ps             +17.8 ps
partition hold, FF                     +6.4 ps              +5.4 ps
flat port-register skew, SS / FF       29.4 / 26.0 ps       20.8 / 20.5 ps
flat hold, FF                          +2.6 ps              +5.4 ps
top setup, SS, func / shift            +90.0 / +75.1 ps     +115.1 / +113.5 ps
top hold, FF                           +2.6 ps              +10.2 ps
routed partition cells                 25,448               25,354
partition utilization (target check)   56.07%               55.92%
=====================================  ===================  ===================

The outline was fixed at RTL freeze, so the lower cell area can only be
made up by adding cells, which would serve no function. The window of the
target check was not widened. ``5065c58`` sets the clusters back to
40 um, which rebuilds R6's databases; the skew margin stays an open item.
R8 is better than R6 in every timing figure above but the partition's
hold at FF (1 ps less), and misses only the utilization, by 0.08 points
(about 5 um2 of cells). Read as 56% to the two figures that the
specification gives, the target would pass; the check's window was not
changed here.

One point between the two was tried after the revert (run P30t): the
partition alone, from R6's ``11_detail.odb`` to its views in a scratch
clone at 8 threads, with clusters of 30 um. Its routed utilization came to
56.03% (target check passed), but its worst port register lay 25.4 ps
after the register mean at SS (our own reading with the views' SPEF, which
gave R6's 26.8 ps as the sign-off does), and the flow's setup slack fell
to +13.1 ps. The gain in skew comes only with the tighter clusters, so
30 um was not built further.

The head on R6's databases
--------------------------

The head (``5065c58``) builds the databases of R4 to R6: the stage inputs
are theirs again, and the testbench and ``flow/flat.mk`` are read by no
stage. Its sign-off and own checks were run on a copy of R6's build
folder, to show that the new bench passes there too::

    signoff run signoff/ec_partition.toml -j 4
    SIGNOFF PASS ec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/ec_cluster.toml -j 6
    SIGNOFF PASS ec_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both were run from the project's checkout at ``5065c58`` (so the lock
check applied), with ``build/`` on the copy. A first run of the top,
started beside the partition's instead of after it, failed ``levels``
(``no run of its own has judged this GDS``) and ``record`` (power
5.66 mW against the recorded 112.21 mW), since the partition's report did
not exist yet; the top was run again after the partition had finished.
Every figure of both reports equals R6's but the power, which moved in its
seventh digit (112.21299 to 112.21300 mW at the top) because the bench's
run starts 1 ps later, and the simulation times. ``gatesim`` passed 24 of
24 at both levels with the new bench.

``make own-checks`` (``THREADS=4 FLAT_JOBS=2 FLAT_THREADS=2``) then passed
every check and every bad input in 73 min: the target checks (0 failed at
each level, utilization 56.07%), the scan shift and capture simulations,
the four-state simulations, ``make flat`` with its fault runs, which wrote
a summary equal to R6's line for line and its excerpt without error, and
``make port-slack``, whose table equals ``runs/r4_port_slack.rst`` but for
its title.

CI (``.ci/run``) passed in a clean clone at ``5065c58`` in 13 min 7 s, on
a machine shared with H1.
