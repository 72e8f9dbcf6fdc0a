T3: ec_cluster routed on the partition's final views
====================================================

``make views-ec_cluster`` at 6 threads, then ``signoff run
signoff/ec_cluster.toml``, on the partition views of run P3 after its ECO.
The top was built from its floorplan, with the M4 guard strip in the PLL pin
band. Detailed routing ended with no violation, and the PLL keep-out holds
only the PLL's own 12 nets (the target check, 16 shapes).

Flow figures (SS, from ``reports/stages.rpt``)::

    placed again   setup    42.9 ps  tns       0.0 ps  hold     4.5 ps  cells 11668  utilisation 6.67%
    repaired       setup    20.5 ps  tns       0.0 ps  hold    -0.6 ps  cells 11747  utilisation 6.71%
    routed         setup    59.1 ps  tns       0.0 ps  hold    -4.6 ps  cells 11747  utilisation 6.71%
    routed again   setup    64.5 ps  tns       0.0 ps  hold     4.3 ps  cells 11762  utilisation 6.72%

First sign-off of this database (ECO with hold repair only): SIGNOFF FAIL.
DRC, LVS, routing, grid, power (112.9 mW), bench, coverage, mutants,
crossings and equivalence passed. The misses:

==========  ==================================================================  ==========================================
check       figure                                                              cause
==========  ==================================================================  ==========================================
structure   core_clk_north and core_clk_south with drivers that can fight       the forwarded ports' old output buffers
                                                                                still drove nets with the ports' names
electrical  12 pins over the 320 ps slew limit at SS, worst 443.5 ps            north partitions' stream outputs to the
                                                                                south out stations, left by repair on
                                                                                estimates
slack       hold shift and capture FF -2.3 ps, 1 endpoint (rx3_data[10])        5 ps ECO hold margin
clocks      clock pin slew 97.5 ps at TT (limit 60), 11 ring-clock pins         ring tree built without leaf buffers
ir          VDD 3.93%, VSS 3.62% (limit 1.5%), bumps every 30 um per rail       the top's M7 straps over the partitions
gatesim     an assertion in a partition's coefficient store at the first        power-up state, see signoff/pending
            core edge, every start state
==========  ==================================================================  ==========================================

A sign-off of IR alone with bumps every 20 um per rail gave 2.15% on VDD
and 2.37% on VSS, so the bump pitch is not the main cause. The worst
points lie over the partitions, where the current of each partition enters
its M6 pins from M7 straps 10.8 um apart. The next grid step is an M8 and
M9 mesh over the partitions, which was not tried.

The ECO was then extended to remove the dead output buffers, run
repair_clock_nets and repair_design, and keep 12 ps of hold margin. That
round made things worse: repair_clock_nets changed nothing, and
repair_design judged its new buffers on nets without extracted parasitics,
so after the reroute one output (out1_data[31]) missed setup by 232 ps and
21 pins broke the slew limit (worst 857 ps at place732/A). The sign-off
run was stopped there and the ECO runs without repair_design (run T4).
