T4: ec_cluster after its ECO, full sign-off
===========================================

The database of run T3 with the ECO that removes the forwarded clocks'
dead output buffers and keeps 12 ps of hold margin, without repair_design.
``make views-ec_cluster`` at 12 threads, then ``signoff run
signoff/ec_cluster.toml --record`` at 8 threads.

Flow figures (SS)::

    routed         setup    59.1 ps  tns       0.0 ps  hold    -6.8 ps  cells 11745  utilisation 6.74%
    routed again   setup    64.4 ps  tns       0.0 ps  hold    11.8 ps  cells 11789  utilisation 6.74%

Sign-off said SIGNOFF FAIL with 24 checks passing: lock, design, size,
structure, equivalence, placement, LVS, crossings, routing, parasitics,
corners, slack, bench, grid, power (112.9 mW, 109.3 mW of it in the
partitions and the PLL), coverage, macros, constrained, exceptions, sdc,
rtl, mutants, DRC (0 markers) and goals. The worst setup slack is +64.7 ps
(func SS) and the worst hold slack +11.8 ps (FF, every mode).

==========  =====================================================  ========================================
check       figure                                                 state
==========  =====================================================  ========================================
electrical  13 pins over 320 ps of slew at SS, worst 443.5 ps      fail, in signoff/pending
clocks      11 ring-clock pins at 97.5 ps at TT (limit 60)         fail, in signoff/pending
ir          VDD 3.93% (27.5 mV), VSS 3.62% (25.3 mV), limit 1.5%   open
gatesim     an assertion at the first core edge, every start       open
levels      the partition's run is OPEN                            open
==========  =====================================================  ========================================

The electrical and clocks rows were added to signoff/pending after this
run, so it printed them as failures. The IR figures are those of run T3,
since the grid and the bumps did not change.

The top's own target checks all pass on this database (``make
check-targets-ec_cluster CHECK_STAGE=final``): channels 4.32 um, SLVT 0.0%
of 8,654 cells, no cell, row or core supply in the PLL keep-out, no shape of
any other net in it (16 shapes of the PLL's 12 nets), and the PLL supply on
the PLL's two pins, its own straps and its two bumps only. All 14 scan
chains shift end to end in the netlist simulation of this database
(``make scan-sim-ec_cluster SCANSIM_STAGE=final``).
