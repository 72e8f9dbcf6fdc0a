P3: ec_partition routed, first full sign-off
===========================================

``make -f flow/level.mk LEVEL=ec_partition views`` at 10 threads on the
outline derived from the measured growth (FLOORPLAN_GROWTH = 1.14), commit
``a322ca6``, then ``signoff run signoff/ec_partition.toml`` at 8 threads.
Detailed routing took 13.2 minutes and 9.9 GB and ended with no violation.

Flow figures from ``reports/stages.rpt`` (SS, estimated parasitics until
global route)::

    tree built     setup   -57.0 ps  tns    -464.9 ps  hold   -91.5 ps  cells 26042  utilisation 54.16%
    placed again   setup    11.2 ps  tns       0.0 ps  hold     9.2 ps  cells 27159  utilisation 55.98%
    global route   setup   -24.3 ps  tns    -523.5 ps  hold     2.6 ps  cells 27159  utilisation 55.98%
    repaired       setup   -12.7 ps  tns     -45.9 ps  hold    -1.0 ps  cells 27216  utilisation 56.07%

Global route had no overflow (M3 the fullest at 45.8%). The routed
partition holds 56.07% by the plan's definition and 10.4% SLVT cells
(``make check-targets-ec_partition CHECK_STAGE=15_final``, all targets PASS).

Sign-off said SIGNOFF FAIL with 24 checks passing. DRC, LVS, routing,
grid, IR (fed over the M6 pins), power (26.8 mW in the workload), bench,
coverage, mutants, crossings, equivalence and the electrical checks
passed. The misses were these:

=========  =====================================================================  ==================================
check      figure                                                                  cause
=========  =====================================================================  ==================================
slack      setup func SS -6.3 ps, 1 endpoint (coef_p3 to the tap's partial sums)  left by repair at global route
slack      hold shift and capture, SS -40.8 ps, TT -30.9, FF -26.0, 3 endpoints  scan_in to the first flop of each
                                                                                   chain, false in the flow's mode
clocks     clock pin slew 93.7 ps at TT (limit 60), 21 pins                       one leaf drove two SRAM clock
                                                                                   pins (177 ps there) beside 16 flops
gatesim    out0_valid high in core cycle 1 with random start values (seed 2)      see below
record     no row in runs/signoff.csv                                             not yet run with --record
=========  =====================================================================  ==================================

The gate-level runs failed on one of their four start states (seed 2),
in every run and on both netlists, and passed on the other three. The
cause below was found by reading the RTL against the failing cycle, not in
a waveform. In that start state the ring node's ``pll_reset`` bit powers up set, so
``pll_reset_pin`` is high before ``rst_n`` falls and the PLL start
synchronizer never sees a reset edge. A simulator applies an asynchronous
reset only on its edge, and the core clock is stopped while the PLL is in
reset, so that synchronizer and the out station keep their power-up values
until the first core edge, where ``out0_valid`` shows one stale beat. In
silicon the same reset acts by its level long before the clock starts. A
bench that starts the resets high and asserts them at time zero was tried
and failed the same way, because the edge never reaches the synchronizer,
so it was not kept. The miss is listed with this cause. The four-state
reset simulation (Icarus), where a reset from X to 0 is an edge, stands in
for this start state.

The three timing misses go to a new ECO stage on the routed database,
which gives each SRAM a clock buffer of its own above the leaf, repairs
setup and the test-path hold on extracted parasitics, and routes the
level again. Its first round routed to -2.7 ps of setup and -1.8 ps of
hold, because a full reroute moves slack by several picoseconds, so the
second round keeps 15 ps of setup and 12 ps of hold margin.
